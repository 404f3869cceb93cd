/u_ingress\.u_retx_valid_sync\.stage3/s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 100000 100000 )/
