# Spare cells of the trigger interrupt: group, kind and index. A register= entry names
# the flip-flop that the spare becomes, and tied= a pin that stays on its group's low tie.
band090 inv 1
band090 a21oi 1
band090 nor2 1
band090 nand2 1
band090 mux2 1 tied=A0
band101 sdfrtp 1 register=u_apb.irq_trigger
band101 mux2 1
band101 nand2 1
band101 o21ai 1
band101 buf 1
status sdfrtp 1 register=u_apb.u_status_sync.dst_update
status sdfrtp 2 register=u_apb.fire_clear_seen
status sdfrtp 3 register=u_apb.trigger_pending
status nor2 1
status nor2 2
status a21oi 1
status nand2 1
status inv 1
status inv 2
status o21ai 1
status buf 1
apb nand2 1
apb inv 1
apb o21ai 1
band091 sdfrtp 1 register=u_apb.arm_unreported
band091 mux2 1 tied=A1
band091 nand2 1
band091 o21ai 1
