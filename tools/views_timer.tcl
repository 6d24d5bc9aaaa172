# The layout timer takes the inputs of a gate that share one net as
# switching together (30 ps faster through an OA331 at SS), which the
# sign-off timer does not. The views are timed input by input, as sign-off
# times the block.
set_joint_inputs 0
