# ============================================================================
# stage.tcl : one layout stage under laypnr's closing checks
# ============================================================================
# Placement ends on legal cells, a connected grid and clocked, timed
# endpoints (STAGE_CHECKS). Slack and slews are reported by the stage, and
# are not closed before the clock tree is built.
check_run $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
