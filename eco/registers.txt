# ----------------------------------------------------------------------------
# registers.txt
# Registers behind every function that the RTL patch changes
# ----------------------------------------------------------------------------
# The patch changes the walk's and the updates' due terms, which are both
# gated by their tokens, and the next state of the tokens and the walk's
# age. Every function that differs therefore reads one of these registers.
u_snoop_filter.walk_token*
u_snoop_filter.walk_age*
u_snoop_filter.update_token*
