# Picture of release 1.5's routed block, without the supply grid

source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def build/flow/recover/$top.def

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/flow/recover/${top}_routed.png
