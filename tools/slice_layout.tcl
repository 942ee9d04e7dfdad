# ============================================================================
# slice_layout.tcl : laypnr settings of the slice's later stages
# ============================================================================
# Setup repair takes out a buffer that stands alone behind an input when that
# gains time, and 12 ring inputs lost the port buffer that sign-off asks for.
# The setting is kept in the database, so the clock tree stage sets it once.
set_opt_config -keep_port_buffers 1
