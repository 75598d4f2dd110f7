#Edge: BOTTOM
place_pin -pin_name nrz_rx_data[0] -layer Metal2 -location {553.44 0.36} -force_to_die_boundary
#Edge: RIGHT
# bc_full one track below its place in the DEF
place_pin -pin_name bc_full -layer Metal3 -location {3747.96 401.52} -force_to_die_boundary
