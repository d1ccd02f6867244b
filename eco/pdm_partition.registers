# Registers whose next state the release 1.1 change alters, by RTL name
u_part_regs.trk_hold
u_part_regs.cfg_east_out_data[[]4]
u_tracker.valid_pipe[[]1]
u_tracker.moved
u_tracker.snap_valid
