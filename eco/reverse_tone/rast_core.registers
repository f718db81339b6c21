# Registers of the frozen top whose next state the change alters. The new
# registers are found by name.
u_broadcaster.phase[*]
u_broadcaster.send_payload[1]
