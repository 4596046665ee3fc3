The two tables below are generated from the hand-off LEF by ``scripts/pin_table.py``
(``make pin-table``), so they change with the layout and are not edited by hand.

.. list-table:: Signal pins by edge
   :header-rows: 1

   * - edge
     - pins
     - layer
     - pin shape (um)
     - centres from (um)
     - to (um)
   * - west
     - 93
     - Metal3
     - 0.72 x 0.20
     - y 718.62
     - y 958.02
   * - north
     - 88
     - Metal2
     - 0.20 x 0.72
     - x 1,274.40
     - x 1,513.44
   * - east
     - 63
     - Metal3
     - 0.72 x 0.20
     - y 718.62
     - y 770.70
   * - south
     - 22
     - Metal2
     - 0.20 x 0.72
     - x 1,274.40
     - x 1,513.44

Ports are listed in the order of their first pin along the edge, from south to north on the west and
east edges and from west to east on the north and south edges. The placer orders the bits of a bus
inside its range, so the ranges of two buses can overlap.

.. list-table:: Ports by edge
   :header-rows: 1

   * - edge
     - port
     - dir
     - bits
     - centres (um)
   * - west
     - ``fft_data1``
     - in
     - 32
     - y 718.62 to 744.66
   * - west
     - ``core_clk``
     - in
     - 1
     - y 907.62
   * - west
     - ``fft_clk``
     - in
     - 1
     - y 908.46
   * - west
     - ``fft_data0``
     - in
     - 32
     - y 909.30 to 935.34
   * - west
     - ``fft_noise_var``
     - in
     - 16
     - y 936.18 to 956.34
   * - west
     - ``fft_tone``
     - in
     - 7
     - y 937.86 to 954.66
   * - west
     - ``fft_valid``
     - in
     - 1
     - y 942.90
   * - west
     - ``fft_symbol``
     - in
     - 2
     - y 943.74 to 958.02
   * - west
     - ``fft_rst_n``
     - in
     - 1
     - y 957.18
   * - north
     - ``ahb_haddr``
     - in
     - 12
     - x 1,274.40 to 1,284.96
   * - north
     - ``ahb_hrdata``
     - out
     - 32
     - x 1,285.92 to 1,348.32
   * - north
     - ``ahb_hready``
     - in
     - 1
     - x 1,300.32
   * - north
     - ``ahb_hsel``
     - in
     - 1
     - x 1,301.28
   * - north
     - ``ahb_hsize``
     - in
     - 3
     - x 1,302.24 to 1,305.12
   * - north
     - ``ahb_htrans``
     - in
     - 2
     - x 1,306.08 to 1,513.44
   * - north
     - ``ahb_hwdata``
     - in
     - 32
     - x 1,307.04 to 1,512.48
   * - north
     - ``ahb_hwrite``
     - in
     - 1
     - x 1,324.32
   * - north
     - ``fabric_rst_n``
     - in
     - 1
     - x 1,325.28
   * - north
     - ``fabric_clk``
     - in
     - 1
     - x 1,338.72
   * - north
     - ``ahb_hresp``
     - out
     - 1
     - x 1,392.48
   * - north
     - ``ahb_hreadyout``
     - out
     - 1
     - x 1,445.28
   * - east
     - ``llr_data``
     - out
     - 60
     - y 718.62 to 768.18
   * - east
     - ``llr_last``
     - out
     - 1
     - y 769.02
   * - east
     - ``llr_ready``
     - in
     - 1
     - y 769.86
   * - east
     - ``llr_valid``
     - out
     - 1
     - y 770.70
   * - south
     - ``scan_in``
     - in
     - 8
     - x 1,274.40 to 1,512.48
   * - south
     - ``scan_out``
     - out
     - 8
     - x 1,276.32 to 1,513.44
   * - south
     - ``core_rst_n``
     - in
     - 1
     - x 1,279.20
   * - south
     - ``tap_tdo``
     - out
     - 1
     - x 1,284.00
   * - south
     - ``tap_tdi``
     - in
     - 1
     - x 1,284.96
   * - south
     - ``tap_tms``
     - in
     - 1
     - x 1,285.92
   * - south
     - ``test_mode``
     - in
     - 1
     - x 1,332.96
   * - south
     - ``scan_en``
     - in
     - 1
     - x 1,427.04
