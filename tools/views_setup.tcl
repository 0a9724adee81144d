# Hand-off views timing settings

# Time the inputs of a gate that share a net one at a time
# By default the layout tool slows a gate whose tied inputs switch together, which
# sign-off does not count. Left on, it put 9.6 ps on the OA332 with tied B2 and B3 in
# rst_n's worst path, and release 2.0's rst_n setup arc 9.3 ps over the block's sign-off.
set_joint_inputs 0
