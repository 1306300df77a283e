# cells for the stages from the clock tree on
# Weak cells, the four-drive flip-flop without a scan twin and latches are barred. SLVT is free for the repairs;
# flip-flops, clock gates and the tree stay LVT. The RVT hold buffers are free, so that hold repair takes one
# delay cell where a chain of plain buffers would stand in for it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
set_dont_use {SDF*_ASAP7_75t_R DFF*_ASAP7_75t_R ICG*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
