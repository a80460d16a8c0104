# Oxlip-RDP functional mode, 1.5 GHz grade (ps, fF)
set clk_period 666
source [file join [file dirname [info script]] func.sdc]
