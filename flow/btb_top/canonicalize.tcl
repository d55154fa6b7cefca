# the banks are hardened at their default size, so their instances carry no parameters into the netlist
setparam -unset WAYS -unset HALVES t:btb_bank
