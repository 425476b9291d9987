* noise_margin.sp  DC noise margins of small gates at one corner
* ----------------------------------------------------------------------------
* The make target fills in the corner's models, supply and temperature, and
* the threshold voltage (rvt, lvt or slvt) of every device. Each gate has three
* fins, the size of the kit's x1 cells. The unused inputs of the NANDs are
* held high and that of the NOR2 low, each by a source of its own, because
* a gate tied straight to node 0 upset the device model.

.include @MODELS@
.temp @TEMP@

vdd vdd 0 @VDD@
vhi hi 0 @VDD@
vlo lo 0 0
vin a 0 0

* Inverter
Ninv_n yinv a 0 0 nmos_@VT@ l=20n nfin=3
Ninv_p yinv a vdd vdd pmos_@VT@ l=20n nfin=3

* NAND2, switching input on the lower nmos
Nnand_n1 ynand hi mid 0 nmos_@VT@ l=20n nfin=3
Nnand_n2 mid a 0 0 nmos_@VT@ l=20n nfin=3
Nnand_p1 ynand a vdd vdd pmos_@VT@ l=20n nfin=3
Nnand_p2 ynand hi vdd vdd pmos_@VT@ l=20n nfin=3

* NAND3, switching input on the lowest nmos
Nnand3_n1 ynand3 hi mid3a 0 nmos_@VT@ l=20n nfin=3
Nnand3_n2 mid3a hi mid3b 0 nmos_@VT@ l=20n nfin=3
Nnand3_n3 mid3b a 0 0 nmos_@VT@ l=20n nfin=3
Nnand3_p1 ynand3 a vdd vdd pmos_@VT@ l=20n nfin=3
Nnand3_p2 ynand3 hi vdd vdd pmos_@VT@ l=20n nfin=3
Nnand3_p3 ynand3 hi vdd vdd pmos_@VT@ l=20n nfin=3

* NOR2, switching input on the lower pmos
Nnor_n1 ynor a 0 0 nmos_@VT@ l=20n nfin=3
Nnor_n2 ynor lo 0 0 nmos_@VT@ l=20n nfin=3
Nnor_p1 top lo vdd vdd pmos_@VT@ l=20n nfin=3
Nnor_p2 ynor a top vdd pmos_@VT@ l=20n nfin=3

.dc vin 0 @VDD@ 0.0005

* Unity-gain points of each transfer curve
.control
run
let inv_gain = deriv(v(yinv))
let nand_gain = deriv(v(ynand))
let nand3_gain = deriv(v(ynand3))
let nor_gain = deriv(v(ynor))
meas dc inv_vil when inv_gain=-1 fall=1
meas dc inv_vih when inv_gain=-1 rise=1
meas dc nand_vil when nand_gain=-1 fall=1
meas dc nand_vih when nand_gain=-1 rise=1
meas dc nand3_vil when nand3_gain=-1 fall=1
meas dc nand3_vih when nand3_gain=-1 rise=1
meas dc nor_vil when nor_gain=-1 fall=1
meas dc nor_vih when nor_gain=-1 rise=1
.endc
.end
