# Netlist of a flow database for the equivalence check, tap cells left out
read_db $::env(DB_FILE)
set taps [list]
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
      lappend taps [$cell getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(NETLIST_FILE)
