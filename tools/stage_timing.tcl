# The layout tool delays a gate whose inputs carry one net as if those inputs switched together,
# which OpenSTA, and so sign-off, does not. A speed grade's stages time each input on its own,
# so that repair and the final report see sign-off's slack.
set_joint_inputs 0
