# On this kit scan_replace fails once the power grid exists, so it runs here.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $enable connect $scan_enable
  incr replaced
}
puts "Scan: $replaced flip-flops replaced, scan enable connected"
