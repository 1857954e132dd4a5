decision_roles_rom.sv
decision_roles.sv
decision_serial_mult.sv
decision_lut_mult.sv
decision_sign_lane.sv
decision_slicer.sv
decision_kernels.sv
decision_solver.sv
decision_correct.sv
decision_pass.sv
decision_chain.sv
