# macro clock pins off the core tree
# The tree builder would balance the SRAM clock pins with the registers, but their input hold needs the
# pins about 1.0 ns early, so they wait on a net of their own and get a short branch once the tree is built.
set block [ord::get_db_block]
set macro_clock [odb::dbNet_create $block sram_clk]
$macro_clock setSigType CLOCK
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_NAME) } {
    continue
  }
  foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set pin [$inst findITerm $name]
    $pin disconnect
    $pin connect $macro_clock
    incr moved
  }
}
if { $moved != 24 } {
  utl::error FLW 931 "expected 24 macro clock pins, found $moved"
}
puts "cts: $moved macro clock pins moved to sram_clk"
