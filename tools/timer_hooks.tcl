# Router timer settings for the hand-off views

# Time each state-dependent arc on its own input, as the sign-off timer does
# With joint inputs the router's delays through cells such as AO32x1 differ
# from the sign-off timer's by up to 18 ps, and the views would carry that.
set ::sta_joint_inputs 0
