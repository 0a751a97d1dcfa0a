s/assign search_grant = !store_read;/assign search_grant = !store_read \&\& !u_pack.map_load;/
