# On this kit scan_replace fails once the power grid exists, so it runs here.
scan_replace

set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "Scan: no port scan_en with a net"
}
set scan_enable [$scan_enable_port getNet]
set replaced 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $enable connect $scan_enable
  incr replaced
}
if {!$replaced} {
  error "Scan: no sg13g2_sdf* flop with an SCE pin after scan_replace"
}
puts "Scan: $replaced flip-flops replaced, scan enable connected"
