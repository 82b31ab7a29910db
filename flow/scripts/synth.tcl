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
# the front end gives every pair a module of its own.
proc hierarchy {args} {
  yosys hierarchy {*}$args
  yosys setattr -mod -set keep_hierarchy 1 {tap_pair$*}
}

# Flatten the pairs once ABC has mapped them
# Each gate of a pair takes a public name first, so that it keeps the
# pair's instance path, as the pair's registers do.
proc abc {args} {
  yosys abc {*}$args
  yosys rename -enumerate {tap_pair$*/c:$*}
  yosys setattr -mod -unset keep_hierarchy {tap_pair$*}
  yosys flatten
}

source $::env(SCRIPTS_DIR)/synth.tcl
