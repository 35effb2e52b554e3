# ============================================================================
# spoil_copy.tcl  --  layout copy with one gate copy on a wrong enable
# ============================================================================
read_db $::env(EQUIVALENCE_DB)
set block [ord::get_db_block]

# The first copy of a clock gate takes its test enable net as its enable.
foreach inst [$block getInsts] {
  if {[regexp {_copy[0-9]+$} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm ENA]
    set test_net [[$inst findITerm SE] getNet]
    $enable disconnect
    $enable connect $test_net
    puts "spoil: [$inst getName] enabled by [$test_net getName]"
    break
  }
}
write_db $::env(EQUIVALENCE_SPOILED_DB)
