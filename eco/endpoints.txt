# endpoints whose logic the patches change, by their names in the synthesized netlist
register:u_apb.irq$_DFF_P_
port:irq
port:prdata[0]
port:prdata[1]
