s/^            retx_pending_seq <= retx_request_seq;/            if (!retx_pending) retx_pending_seq <= retx_request_seq;/
