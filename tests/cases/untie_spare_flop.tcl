set block [ord::get_db_block]
set inst [$block findInst spare_g00_flop]
if {$inst eq "NULL"} {
  error "no spare flop spare_g00_flop"
}

# The spare flop's clock moved to a leaf of hclk, as a change would take it into use, with its scan pins still tied
foreach other [$block getInsts] {
  if {[string match SDFH* [[$other getMaster] getName]] && ![string match spare_* [$other getName]]} {
    break
  }
}
set pin [$inst findITerm CLK]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect [[$other findITerm CLK] getNet]
puts "damaged spare_g00_flop"

file mkdir build/checks
write_db build/checks/untied_spare_flop.odb
