# ============================================================================
# top_layout.tcl : laypnr settings of the top's later stages
# ============================================================================
# laypnr's repair cures nets that switching neighbours could throw, over and
# into hardened blocks. No limit of the specification asks for it, and at the
# top it buffered 17,744 nets (21,596 cells) at global route. The setting is
# kept in the database, so the clock tree stage sets it once.
set_signoff_parts -noise_cures 0

# Port buffers stay, as in the slice
set_opt_config -keep_port_buffers 1
