# The layout tool delays a gate whose inputs carry one net as if those inputs switched together.
# OpenSTA, which sign-off and the hand-off read-back run, times each input on its own, so the
# top's views are written without that delay.
set_joint_inputs 0
