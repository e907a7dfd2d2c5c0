# A copy of a routed database with two spare cells spoiled: one input of a
# spare NAND cut from its tie cell, and a spare inverter made stronger, as a
# repair step that ignored dont_touch would leave them. The spare check must
# fail on both.
read_db $::env(LAYOUT_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)

set cut ""
set resized ""
foreach inst [$block getInsts] {
  if {![string match "$prefix*" [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$cut eq "" && $master eq "sg13g2_nand2_1"} {
    set pin [$inst findITerm B]
    [$pin getNet] setDoNotTouch 0
    $inst setDoNotTouch 0
    $pin disconnect
    $inst setDoNotTouch 1
    set cut [$inst getName]/B
  } elseif {$resized eq "" && $master eq "sg13g2_inv_1"} {
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster sg13g2_inv_2]
    $inst setDoNotTouch 1
    set resized [$inst getName]
  }
}
if {$cut eq "" || $resized eq ""} {
  error "broken spare: no spare NAND or inverter in $::env(LAYOUT_INPUT)"
}
write_db $::env(LAYOUT_OUTPUT)
puts "broken spare: $cut cut from its tie cell, $resized made sg13g2_inv_2"
