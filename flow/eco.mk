# ROUTED PARASITICS
# Sign-off times the slow corner with the extraction rules' capacitance
# times 1.12 and the fast corner with 0.88. The ECO scales its extraction
# the same way, which put route 6 at -0.367 ns, as sign-off found it. With
# the rules' nominal values it read +0.050 ns and saw nothing to repair.
export EFP_ECO_CAP_SCALE_SLOW = 1.12
export EFP_ECO_CAP_SCALE_FAST = 0.88

# REPAIR MARGINS
# The ECO repairs on extracted wires, so its margins only cover the nets
# that it reroutes. The flow's hold margin (0.1 ns) would put delay cells on
# every endpoint below it, not only on those that miss.
export EFP_ECO_SETUP_MARGIN = 0.05   # ns
export EFP_ECO_HOLD_MARGIN  = 0.03   # ns
export EFP_ECO_SLEW_MARGIN  = 10     # percent
export EFP_ECO_CAP_MARGIN   = 10     # percent

# LEGALIZATION WINDOW
# As at global route, a cell dropped on a long wire over a macro must be able
# to leave it.
export EFP_ECO_DISPLACEMENT = 1000 500   # um, x and y

# A new or resized cell that the legalizer moves further than this goes back
# to where repair put it, the decap within EFP_ECO_WIDE_ROOM of it in its row
# and two rows each side is removed, and the legalizer runs again (eco.tcl,
# LEGALIZATION). On the fourth build of release 2.1 a slew buffer moved 520 um
# from its net, which kept its slew miss.
export EFP_ECO_LEGAL_MOVE = 40   # um
export EFP_ECO_WIDE_ROOM  = 20   # um

# ANTENNA DIODES
# The kit's antenna deck, with a diode counted only on the layers where it is
# joined (make antenna-strict), flags four gates on release 1.2 whose drivers
# join their nets on Metal4 or Metal5. Three are inside banks 8 and 9 behind
# these address pins (cumulative ratio 250, 255 and 233 on Metal3, against
# 200), since the deck counts the macros' own Metal2 from pin to gate, and one
# is the reset input of a bank 8 flop (203). OpenROAD's check passes all four.
# Each pin gets a diode beside it.
# On release 2.0 the same deck flagged two more gate shapes inside bank 8
# (cumulative ratio 243.6 on Metal3), 2.5 um and 3.0 um from the pins
# A_ADDR[5] and A_BIST_ADDR[5]. Which of the two nets reaches those gates
# through the macro's own wiring was not traced, so both pins get a diode.
# On the first build of release 2.1 one gate kept its violation through the
# router's three rounds of diodes and the ECO's: fanout6553/A, whose net runs
# on Metal2 at a ratio of 362 against 200. The router put each of its diodes
# beside the net's other pins, since the decap leaves no site next to the
# buffer, so that pin gets a diode here, where the ECO clears decap under it.
# The lower placement density of the next build renamed the repair buffers,
# so that pin left the list.
# Beside the listed pins, every input pin that OpenROAD's check puts within
# this share of the limit gets a diode (eco.tcl, NEAR THE LIMIT). The strict
# deck read 200.3 where OpenROAD read 199.67, about 0.3% apart. At 5% the
# second build of release 2.1 put diodes on 16 pins, and one of their nets
# (net8733, 196.36 on Metal3 before the ECO) came out of its new route at
# 219 on Metal2 and kept that through three rounds of the router's diodes,
# which stopped the ECO. At 1% only the pins that the strict deck could read
# over the limit get a diode, and their nets alone are routed again.
export EFP_ECO_ANTENNA_MARGIN = 1   # percent
# The decap within this distance of each new or resized cell, and before
# each round of the router's diodes of each violating gate, in its row and
# the rows beside it, makes room for the legalizer (eco.tcl, ROOM IN THE
# DECAP and clear_decap_at_violations).
export EFP_ECO_DIODE_ROOM = 4   # um
# On the second build of release 2.1 the strict deck flagged four more gates
# inside the macros, on Metal3 at 205.8 to 225.3, which OpenROAD cannot see.
# scripts/macro_pin_of_gate.py traces each gate through the macro's own
# layout to its pin: B_ADDR[6], A_MEN and B_DIN[30] on bank 8, A_REN on
# bank 4. The pin nearest to a gate need not be its own: the bank 8 address
# gate lies 47 um inside the macro, on the wiring of B_ADDR[6].
# On release 2.2 the deck flagged three more gates inside the macros (234.9
# on Metal3 in bank 8, 213.1 on Metal4 in bank 0, 206.7 on Metal3 in bank 5),
# which the same script traces to B_ADDR[1] on bank 8, A_ADDR[4] on bank 0
# and B_DIN[1] on bank 5.
export EFP_ECO_DIODE_PINS = u_core.g_bank[8].u_sram.u_macro/A_ADDR[9] \
  u_core.g_bank[8].u_sram.u_macro/A_ADDR[5] \
  u_core.g_bank[8].u_sram.u_macro/A_BIST_ADDR[5] \
  u_core.g_bank[9].u_sram.u_macro/A_ADDR[9] \
  u_core.g_bank[9].u_sram.u_macro/A_ADDR[7] \
  u_core.g_bank[8].u_accum.fetch_1_q*/RESET_B \
  u_core.g_bank[8].u_sram.u_macro/B_ADDR[6] \
  u_core.g_bank[8].u_sram.u_macro/A_MEN \
  u_core.g_bank[8].u_sram.u_macro/B_DIN[30] \
  u_core.g_bank[4].u_sram.u_macro/A_REN \
  u_core.g_bank[8].u_sram.u_macro/B_ADDR[1] \
  u_core.g_bank[0].u_sram.u_macro/A_ADDR[4] \
  u_core.g_bank[5].u_sram.u_macro/B_DIN[1]
