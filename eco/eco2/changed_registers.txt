changed u_cdc.hold[11]
changed u_class.c6_valid
new u_cdc.discarded
