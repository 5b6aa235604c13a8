u_reg_engine.state[*]
u_reg_engine.done
u_reg_engine.marker_request
