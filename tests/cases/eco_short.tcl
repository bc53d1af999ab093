# Writes a routed database with a VDD shape on Metal1 over the input pin of
# one buffer, a short that no reroute can clear. It is the bad input of the
# ECO's marker check: SHORT_INPUT and SHORT_OUTPUT name the databases.

read_db $::env(SHORT_INPUT)
set block [ord::get_db_block]
set metal1 [[[ord::get_db] getTech] findLayer Metal1]

set pin {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_buf_1" && [[$inst findITerm A] getNet] != "NULL" } {
    set pin [$inst findITerm A]
    break
  }
}
if { $pin == {} } {
  puts "FAIL no sg13g2_buf_1 with a connected input in $::env(SHORT_INPUT)"
  exit 1
}

set box [$pin getBBox]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
puts "VDD on Metal1 over [[$pin getInst] getName]/A (net [[$pin getNet] getName])"
write_db $::env(SHORT_OUTPUT)
