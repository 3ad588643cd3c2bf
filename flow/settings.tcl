# ----------------------------------------------------------------------
# settings.tcl
# Layout settings of the chip, by stage
# ----------------------------------------------------------------------

# ================================================================ kit
# The Makefile passes the views in the environment, the same ones that
# synthesis reads, so both see one set of files.
set kit(lefs)      $::env(KIT_LEFS)
set kit(slow_libs) $::env(KIT_SLOW_LIBS)
set kit(fast_libs) $::env(KIT_FAST_LIBS)
set kit(rc)        $::env(PLATFORM_DIR)/setRC.tcl
set kit(rcx)       $::env(PLATFORM_DIR)/rcx_patterns.rules
set kit(site)      CoreSite

# ================================================================ design
set design(top)          arosa_chip
set design(sample_macro) RM_IHPSG13_1P_512x64_c2_bm_bist
set design(tap_macro)    RM_IHPSG13_2P_256x32_c2_bm_bist
set design(llr_macro)    RM_IHPSG13_2P_256x16_c2_bm_bist

# ================================================================ floorplan
# Die and pad ring
set floorplan(die)           2700.0
set floorplan(io_length)     180.0
set floorplan(io_offset)     140.0
set floorplan(bondpad)       bondpad_70x70
set floorplan(corner)        sg13g2_Corner
set floorplan(io_fillers)    {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Core box from the cell area of synthesis plus the macros. The least
# side is the one that the macro arrangement needs.
set floorplan(utilization)   0.52
set floorplan(core_least)    1640.0

# Macro keep-outs and channels
set floorplan(halo)          10.0
set floorplan(channel)       70.0
set floorplan(mouth)         60.0

# Placement blockages where buses turn around macro ends, as wide as the
# gcell columns that ran full beside them in global routing
set floorplan(strip_keepout)      50.0
set floorplan(llr_keepout)        100.0
set floorplan(llr_keepout_below)  40.0

# Tap banks start this far east of the sample strips (x 880 in a 1,640 um
# core), and the LLR bank's top edge stands at this share of the core height
set floorplan(tap_offset)    95.0
set floorplan(llr_top)       0.62

# Pads of each edge, from the lower or left end. VDD, VSS, IOVDD and IOVSS
# stand for the supply pads of that edge.
set floorplan(pads,west) {
    IOVSS
    smp_data[0] smp_data[1] smp_data[2] smp_data[3] smp_data[4] smp_data[5]
    VSS smp_clk smp_frame VDD
    smp_data[6] smp_data[7] smp_data[8] smp_data[9] smp_data[10] smp_data[11]
    IOVDD
}
set floorplan(pads,east) {
    IOVSS
    host_tx_ready host_tx_valid
    host_tx_data[0] host_tx_data[1] host_tx_data[2] host_tx_data[3]
    host_tx_data[4] host_tx_data[5] host_tx_data[6] host_tx_data[7]
    VSS host_clk VDD
    host_rx_data[0] host_rx_data[1] host_rx_data[2] host_rx_data[3]
    host_rx_data[4] host_rx_data[5] host_rx_data[6] host_rx_data[7]
    host_rx_valid host_rx_ready
    IOVDD
}
set floorplan(pads,south) {
    IOVSS
    bist_done bist_fail bist_bank[0] bist_bank[1] bist_bank[2]
    VSS core_clk VDD
    rst_n test_mode scan_en
    IOVDD
}
set floorplan(pads,north) {
    IOVSS VSS VDD IOVDD
}

# ================================================================ tracks and layers
# Metal1 to Metal5 take the cells' grid (0.48 um sites, 3.78 um rows) in
# place of the platform's pitches, which miss it.
set routing(tracks) {
    Metal1    0.0  0.48 0.0  0.42
    Metal2    0.0  0.48 0.0  0.42
    Metal3    0.0  0.48 0.0  0.42
    Metal4    0.0  0.48 0.0  0.42
    Metal5    0.0  0.48 0.0  0.42
    TopMetal1 1.46 2.28 1.46 2.28
    TopMetal2 2.0  4.0  2.0  4.0
}
set routing(signal_bottom) Metal2
set routing(signal_top)    Metal5
set routing(clock_bottom)  Metal2
set routing(clock_top)     Metal5
set routing(adjustment)    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ================================================================ power grid
# Full load is 51.2 mW at 1.08 V, so each rail carries 47 mA, or 12 mA
# through each of its four pads. The drop budget is 1.2% (13 mV).
#
# Each pad is tied to the ring by two 30 um straps on each top metal,
# which span the VDD pad's 65 um TopMetal2 pin, since TopMetal wider than
# 30 um needs slots. TopMetal2 (14.5 mOhm/sq) runs 170 um from pin to ring
# and TopMetal1 (21 mOhm/sq) 130 um beside it, about 30 mOhm in all, or
# 0.4 mV at 12 mA. The TopVia2 arrays of 1,000 cuts a strap add 1 mOhm.
#
# The 10 um ring of TopMetal1 has 2.1 mOhm per um. Beside a pad it
# carries up to 5 mA, which the mesh takes off within about 600 um, so it
# drops under 2 mV.
#
# A mesh of 5 um per net every 75.6 um is 0.32 Ohm/sq on TopMetal1 and
# 0.22 on TopMetal2. Fed along its edge it drops 0.074 I Rs at the centre,
# 1 mV at 47 mA.
#
# Each Metal1 to TopMetal1 stack has 4 cuts on each of Via1 to Via4 and
# TopVia1, about 21 Ohm. Some 3,400 stacks a net carry 10 uA each, which is
# 0.2 mV and far from the kit's limit of 0.4 mA a cut. A stack across the
# whole 5 um strap closes 10 upright tracks on Metal2 and Metal4 at every
# row, which leaves the gcells under each strap a quarter of their capacity.
set pdn(ring_layers)     {TopMetal1 TopMetal2}
set pdn(ring_width)      10.0
set pdn(ring_spacing)    5.0
set pdn(ring_offset)     40.0
set pdn(rail_width)      0.44
set pdn(mesh_width)      5.0
set pdn(mesh_pitch)      75.6
set pdn(mesh_offset)     13.6
set pdn(stack_cuts)      4
set pdn(macro_width)     2.8
set pdn(macro_pitch)     20.0
set pdn(macro_offset)    6.0
set pdn(pad_strap_width) 30.0
set pdn(pad_strap_gap)   5.0
set pdn(pad_strap_count) 2

# ================================================================ scan
set scan(chains)       8
set scan(twins)        {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan(lockup)       sg13g2_dllrq_1
set scan(buffer)       sg13g2_buf_8
set scan(fanout)       8
set scan(band)         40.0
set scan(first_stage)  {*.meta* *.meta\[*}

# ================================================================ placement
set place(density)     0.60
set place(seed)        1
set place(hold_margin) 0.1

# Output flops sit this far inside the core edge nearest their pad
set place(output_inset) 20.0

# ================================================================ spare cells
# Groups of spare cells for metal-only changes, one group every
# spare(pitch) um in both directions where the rows leave room. Each tie
# cell holds at most spare(tie_loads) inputs, the kit's fan-out limit.
set spare(pitch)     180.0
set spare(cells)     {sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_1 1
                      sg13g2_a21o_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 2 sg13g2_sdfrbpq_1 1}
set spare(high_pins) {RESET_B}
set spare(tie_loads) 8
set spare(clearance) 10.0

# ================================================================ clock tree
# Leaf clusters stay within the kit's fan-out limit of 8, which binds
# clock nets too.
set cts(cluster_size)      8
set cts(cluster_diameter)  60.0
set cts(root_gates)        sg13g2_slgcp_*

# Hold margins of the repair behind the tree. The SRAM clock pins get a
# wider hold uncertainty (the SDC's 0.05 ns plus 0.1 ns) while hold is
# repaired, because the macros' input hold grows with input slew and
# reads worse once the wires are extracted. A margin of 0.03 ns left
# 0.035 ns at the fast corner of sign-off.
set repair(hold_margin)           0.1
set repair(sram_hold_uncertainty) 0.15

# ================================================================ routing
set route(diode)           sg13g2_antennanp
set route(antenna_margin)  10
set route(end_iteration)   64

# ================================================================ ECO
# Hold ends that repair leaves get delay cells of their own, one a round,
# where setup has room for the slow-corner delay of one (about 0.75 ns).
set eco(delay_cell)        sg13g2_dlygate4sd3_1
set eco(delay_room)        1.5
set eco(delay_rounds)      3

# ================================================================ finish
# Plain fill cells only: the decap cells break rule M1.b beside some
# neighbours.
set finish(fillers)        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
