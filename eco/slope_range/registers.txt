# registers whose next state the slope range changes
u_trk.slope[*]
u_trk.slope_rate[*]
u_rot.enter_product[*]
u_rot.hold_angle[*]
u_rot.hold_swap
u_rot.hold_negate_x
u_rot.hold_negate_y
