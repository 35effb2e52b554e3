# ============================================================================
# spoil_clock.tcl  --  finished layout with clk cut at its root
# ============================================================================
# The copy in SPOIL_OUT has the clk pin's net taken off every load, so no
# register gets a clock, and the clock measure must fail on it.
source [file join [file dirname [file normalize [info script]]] session.tcl]

flow_read_views
read_db $::env(SPOIL_DB)
set net [[ord::get_db_block] findNet clk]
foreach iterm [$net getITerms] {
  puts "spoil: clk taken off [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
}
file mkdir [file dirname $::env(SPOIL_OUT)]
write_db $::env(SPOIL_OUT)
