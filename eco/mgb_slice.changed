u_out.copy_valid
u_out.skid_valid
u_config.cfg_rdata[*]
