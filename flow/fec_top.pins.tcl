# Frozen pin order of fec_top
# North edge, west to east, above the corridor between the buffer slots: the
# demodulator bus in bit order, then the clock and reset, then the MAC bus.
set north_pins {
    dmd_data dmd_valid dmd_ready
    clk rst_n
    mac_valid mac_ready mac_data mac_status
}

# West edge, south to north
set west_pins {
    ring_clk ring_rst_n ring_si ring_so ring_shift ring_update
    scan_en test_mode scan_in scan_out
}
