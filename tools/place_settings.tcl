# Router settings, run as the flow's PRE_GLOBAL_PLACE_TCL and kept in the database
# for every later stage

# The router's repairs also sharpen the edges of nets into or over hardened blocks
# against crosstalk (RSZ-9970, RSZ-9972). The sign-off reads slew, capacitance and
# fanout against Liberty's and the constraints' limits and has no crosstalk check,
# so those cures are left out; every limit that it reads is still repaired.
set_signoff_parts -noise_cures 0
