# Spare link for the metal-only ECO

# Join the inverter and the buffer of the spare group nearest the middle of the die by a new net. The inverter's
# input stays tied and the buffer's output stays open, so the function is unchanged, but a tie net loses a pin and
# a new net is routed, as in a real change.
set die [[block] getDieArea]
set middle [list [um [expr { ([$die xMin] + [$die xMax]) / 2 }]] [um [expr { ([$die yMin] + [$die yMax]) / 2 }]]]
set buffer [eco_spare BUFx2_ASAP7_75t_R $middle]
regsub {_buf$} $buffer _inv inverter
set inverter_inst [[block] findInst $inverter]
if { $inverter_inst eq "NULL" || [spare_in_use $inverter_inst] } {
  error "the inverter of $buffer's group is missing or in use"
}

# Drive the buffer from the inverter
set link [eco_net eco_spare_link]
eco_connect $inverter/Y $link
eco_connect $buffer/A $link
