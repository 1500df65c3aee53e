# Router settings of each level

# Buffering against switching neighbours is off at the top. Sign-off times
# the tables with a 5% derate and asks for no such margin, and on global
# routes these buffers came to 46,776 and overflowed the band.
if {$::env(FLOW_LEVEL) eq "vsch_top"} {
  set_signoff_parts -noise_cures 0
}
