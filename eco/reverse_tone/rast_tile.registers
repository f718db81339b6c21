# Registers of the frozen tile whose next state the change alters. The new
# registers are found by name.
u_drain.gray_data[*]
u_drain.queue[*]
