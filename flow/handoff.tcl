# netlists and parasitics of the final database for the hand-off, run by make handoff (flow/handoff.mk)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)

# netlists without the physical-only cells. The antenna diodes stay in, although the flow's own netlist
# leaves them out, because the parasitics name their pins and a netlist without them leaves those nets
# partly unannotated.
set physical {}
foreach name [find_physical_only_masters] {
  set master [[ord::get_db] findMaster $name]
  if { ![has_signal_pins $master] || ![has_liberty_cell $master] } {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $out/kingfisher.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/kingfisher_pwr.v

# parasitics at each corner
source $::env(PROJECT_DIR)/flow/extract.tcl
file mkdir $out/spef
kf_extract $out/spef/kingfisher.spef
foreach {written corner} {kingfisher typ_1p20V_25C kingfisher_slow slow_1p08V_125C kingfisher_fast fast_1p32V_m40C} {
  file rename -force $out/spef/$written.spef $out/spef/kingfisher_$corner.spef
}
