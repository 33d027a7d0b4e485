# The set-up's stage margins with the hold margins after the tree and at
# global route at -100 ps, which makes hold look far too optimistic there.
# Setup keeps its own margins, so the check must fail on hold.
source $::env(TECH_DIR)/margins.tcl
dict set tech::hold_margin_ps cts -100
dict set tech::hold_margin_ps global_route -100
