# Fill after the post-route repair
source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint 10_postroute

# Plain fill only: the kit's decap cells break M1.b
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_checkpoint 11_fill
