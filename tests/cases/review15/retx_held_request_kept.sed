s/^            in_retx_seq <= retx_hold;/            if (!in_retx_valid) in_retx_seq <= retx_hold;/
