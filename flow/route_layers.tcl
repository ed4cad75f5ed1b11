# Global routing leaves these shares of each layer's tracks free. Most of Metal1 is
# kept for pin access, and the spare tracks on Metal2 and Metal3 speed up detailed
# routing. At 65% on Metal2 and 50% on Metal3 the folded netlist of revision C left
# one gcell edge one track short, once where the read data turns up from the
# crossbar towards the engines and once where bank 3's read data enters the centre
# column, with real tracks free in both, so those two layers keep 60% and 45%.
set route_layer_adjustments {Metal1 0.8 Metal2 0.6 Metal3 0.45 Metal4-Metal5 0.15}
