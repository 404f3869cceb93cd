s/^wire link_side_reset_n = link_reset_link_n & core_reset_link_n;/wire link_side_reset_n = link_reset_link_n;/
