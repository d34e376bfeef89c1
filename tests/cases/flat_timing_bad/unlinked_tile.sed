s/^ sch_tile u_tile3 (/ sch_tile_spare u_tile3 (/
