# Synthesis with clock gating

# Gate the clock of every enable group of flops ahead of flop mapping. The
# stock script has no hook there, so this wrapper takes the place of its
# dfflibmap call. The test enable is tied low here and moved to scan enable
# in the scan stage.
proc dfflibmap {args} {
  yosys clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

# Keep each tap pair whole until ABC has mapped it
# The pair sums pass from pair to pair as a chain, one and-or gate per bit
# in each pair. Flattened first, ABC would rebalance the chain into a tree
# and name its gates after no pair, so that no fence would hold them. The
# stock script calls hierarchy once, just after it reads the design, and
# the front end gives every pair a module of its own. Synthesis stops if it
# finds other than five, so that a change of the front end's names cannot
# leave the chain to ABC unnoticed.
proc hierarchy {args} {
  yosys hierarchy {*}$args
  yosys select -assert-mod-count 5 {tap_pair$*}
  yosys setattr -mod -set keep_hierarchy 1 {tap_pair$*}
}

# Flatten the pairs once ABC has mapped them
# The gates between the pair's registers and its bus output take public
# names first, so that they keep the pair's instance path, as the registers
# do. The rest of the pair's logic stays unnamed and is placed by its nets.
# Named, the reduction for the BIST compare goes into the channel, and its
# last gate drives the long wire to the controller from there, which fails
# timing after placement.
proc abc {args} {
  yosys abc {*}$args
  yosys rename -enumerate {tap_pair$*/o:sum_out} %ci*:-sg13g2_dfrbpq_1 {tap_pair$*/c:$*} %i
  yosys setattr -mod -unset keep_hierarchy {tap_pair$*}
  yosys flatten
}

source $::env(SCRIPTS_DIR)/synth.tcl
