decap cells of the kit at the typical corner
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25

vdd4 vdd4 0 dc 1.2 ac 1
x4 vdd4 0 sg13g2_decap_4
vdd8 vdd8 0 dc 1.2 ac 1
x8 vdd8 0 sg13g2_decap_8

.control
op
let leakage4 = -1.2 * i(vdd4)
let leakage8 = -1.2 * i(vdd8)
ac dec 1 1e6 1e8
let c4 = -imag(i(vdd4)) / (2 * pi * frequency)
let c8 = -imag(i(vdd8)) / (2 * pi * frequency)
let low4 = c4[0]
let high4 = c4[2]
let low8 = c8[0]
let high8 = c8[2]
echo decap: sg13g2_decap_4 $&low4 F at 1 MHz and $&high4 F at 100 MHz, leakage $&op1.leakage4 W
echo decap: sg13g2_decap_8 $&low8 F at 1 MHz and $&high8 F at 100 MHz, leakage $&op1.leakage8 W
.endc
.end
