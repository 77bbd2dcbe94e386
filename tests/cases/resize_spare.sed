0,/u_spare\.gen_cells\.u_inv0 INVx1_/s/\(u_spare\.gen_cells\.u_inv0\) INVx1_/\1 INVx2_/
