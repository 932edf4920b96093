# CLOCK TREE
# Liberty allows a fanout of 8 on the clock nets too, so leaf clusters hold
# at most 8 sinks and the trunk is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# BOUNDARY-SCAN CLOCK RING
# A group holds up to 7 boundary flops, so that its ring buffer stays within
# the fanout limit with the next ring buffer. The span keeps a group's far
# pins under the pin slew limit, and the spacing bounds the stretches
# without cells.
export EFP_TCK_RING_BUFFER = sg13g2_buf_16
export EFP_TCK_RING_INVERTER = sg13g2_inv_8
export EFP_TCK_RING_GROUP = 7
export EFP_TCK_RING_SPAN = 400      # um, along x plus y from a group's first flop
export EFP_TCK_RING_SPACING = 600   # um, between ring buffers
export EFP_TCK_RING_UPDATE_REACH = 800  # um, from an update flop group to an earlier ring buffer

# SPARE FLOPS
# The tree builder cannot rewire a dont_touch cell's clock pin, so the spare
# flops lose the mark for the tree and the repair after it.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/spare_clock.tcl

# TIMING REPAIR AFTER THE TREE
# The stock repair runs on the placement constraints. It is skipped, and the
# hook reads the flow SDC again on the built tree before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export EFP_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# CLOCK PIN SLEW
# The limit is 150 ps at the typical corner. The flow sees the slow corner,
# where slews are about a third higher, so it holds them to 0.12 ns.
export EFP_CLOCK_PIN_SLEW = 0.12
export EFP_CLOCK_PIN_SLEW_BUFFER = sg13g2_buf_8
export EFP_CLOCK_FANOUT_BUFFER = sg13g2_buf_16

# ADC PORT REGISTER SKEW
# Spread allowed between the latest ADC capture register and the earliest
# register of the clk_adc domain, against the specification's 0.583 ns about
# the domain's mean (3% of 19.416 ns with macros), and the delay cell put in
# front of the early ones, about 0.2 ns each at the slow corner.
export EFP_ADC_PORT_SPREAD = 0.25        # ns
export EFP_ADC_PORT_DELAY_CELL = sg13g2_dlygate4sd1_1
export EFP_ADC_PORT_ROUNDS = 8
export EFP_ADC_PORT_SCENE = slow

# MACRO CLOCK PINS
# Farthest that a macro clock pin may lie from its driver before it is moved
# onto a net that drives another clock pin of its macro. The leaves nearest
# the macros lay 20 to 220 um from their pins on release 1.0, the far ones
# 370 to 1,500 um.
export EFP_MACRO_CLOCK_REACH = 250        # um

# SRAM CLOCK LEAD
export EFP_SRAM_CLOCK_LEAD = 0.3          # ns, macro clock pins ahead of the pipeline registers
export EFP_SRAM_CLOCK_LEAD_MARGIN = 0.05  # ns, kept for routing
export EFP_SRAM_CLOCK_LEAD_BUFFER = sg13g2_buf_8
export EFP_SRAM_CLOCK_LEAD_ROUNDS = 6

# SPECTRUM BUS HOLD
export EFP_SPEC_DELAY_CELL = sg13g2_dlygate4sd3_1
export EFP_SPEC_DELAY_STAGES = 4         # about 1.2 ns at the fast corner

# GATED BRANCHES
# Offset allowed between the mean clock arrival under each clock gate and
# that of the free-running registers, and the buffer put in front of an
# early gate, about 0.1 ns at the slow corner. A 0.24 ns delay cell
# overshot the tolerance on five gates of the first trial.
export EFP_GATE_BRANCH_TOLERANCE = 0.1   # ns
export EFP_GATE_BRANCH_DELAY_CELL = sg13g2_buf_2
export EFP_GATE_BRANCH_ROUNDS = 8
