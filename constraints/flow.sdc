# PLACEMENT AND REPAIR
# The flow times the functional clocks and scan_clk in one set, with test_mode and scan_en left free, so that shift
# paths get their hold repair beside the functional ones. Func and capture hold both inputs by case analysis, and
# shift holds test_mode alone.
set constraints $::env(MOUSEHOLE_ROOT)/constraints
source $constraints/clocks.sdc

# scan_clk and the PLL clocks reach the registers only through the controllers' OR and the cfg multiplexer, and never
# at once.
set_clock_groups -logically_exclusive -group {clk_tx clk_rx clk_cfg} -group {scan_clk}

set tx_clock clk_tx
set rx_clock clk_rx
set cfg_clock clk_cfg
array set budget {phy 355 host 445 axi 890}

# The flow counts the chain inputs from scan_clk's mean arrival over every domain. Shift counts each chain from
# its own domain, and the tree stage balances the cfg domain's scan clock to the tx domain's only within about
# 30 ps at either corner, so the chain inputs get 40 ps of extra hold margin here.
set chain_input_hold_margin 40
source $constraints/ports.sdc

# TEST CONTROLS
# Like every other port, they count from the mean arrival of their clock at the registers. Counted from the pin,
# scan_en would ask for about 350 ps of hold delay at each of its 16,000 scan enable pins once the tree is built.
set test_controls [get_ports {scan_en test_mode test_occ_sel}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2500 $test_controls
set_input_delay {*}$outside -min 0 $test_controls

# CROSSINGS
# The mode files bound each crossing by its registers. The flow replaces every register by its scan flop after
# reading these constraints, so it bounds the same paths by clock pair instead: one fast period without clock
# latency, and no hold check.
foreach {from to} {clk_rx clk_tx clk_tx clk_rx clk_rx clk_cfg clk_cfg clk_rx} {
  set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
