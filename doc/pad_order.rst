Pad order
=========

The chip has 59 pads, 14 on the west edge, 14 on the north edge, 12 on the
south edge and 19 on the east edge. Each link's pads sit together with its
forwarded clock pad in the middle of its data pads, so that the wires from
the pads to the capture flops are short and of about the same length.
ADC link A takes the middle of the west edge. ADC link B and the position
link take the west half of the north and south edges, because the SRAM bank
fills the east half of the core and would block their wires. The core clock
and reset enter on the south edge just west of the bank. The east edge
carries only slow signals (SPI, interrupt, test and scan), centred on the
routing slot through which they reach the core.

Every edge has one core supply pair and one pad supply pair. Each supply
pad stands alone with I/O fill on both sides, because some of the kit's
supply pads break its layout rules where they abut another pad.

The table lists the pads in order along each edge, from south to north on
the west and east edges and from west to east on the north and south edges.
The centre is the distance in micrometres from the die's lower left corner
along the edge, for the die of 2,662 um derived in ``doc/floorplan.rst``.
The floorplan script places each group of pads at a fixed fraction of its
edge, so the centres move with the die size while the order stays. The
order is set in ``flow/pad_ring.tcl``.

=====  ========  ===========  =================  ======================
Edge   Position  Centre (um)  Pad                Instance
=====  ========  ===========  =================  ======================
West   1         441          pad ground         ``u_pad_iovss_west``
West   2         704          core supply        ``u_pad_vdd_west``
West   3         931          ``adc_a_frame``    ``u_pad_adc_a_frame``
West   4         1011         ``adc_a_data[0]``  ``u_pad_adc_a_data_0``
West   5         1091         ``adc_a_data[1]``  ``u_pad_adc_a_data_1``
West   6         1171         ``adc_a_data[2]``  ``u_pad_adc_a_data_2``
West   7         1251         ``adc_a_data[3]``  ``u_pad_adc_a_data_3``
West   8         1331         ``adc_dco_a``      ``u_pad_adc_dco_a``
West   9         1411         ``adc_a_data[4]``  ``u_pad_adc_a_data_4``
West   10        1491         ``adc_a_data[5]``  ``u_pad_adc_a_data_5``
West   11        1571         ``adc_a_data[6]``  ``u_pad_adc_a_data_6``
West   12        1651         ``adc_a_data[7]``  ``u_pad_adc_a_data_7``
West   13        1957         core ground        ``u_pad_vss_west``
West   14        2220         pad supply         ``u_pad_iovdd_west``
North  1         486          ``adc_b_frame``    ``u_pad_adc_b_frame``
North  2         566          ``adc_b_data[0]``  ``u_pad_adc_b_data_0``
North  3         646          ``adc_b_data[1]``  ``u_pad_adc_b_data_1``
North  4         726          ``adc_b_data[2]``  ``u_pad_adc_b_data_2``
North  5         806          ``adc_b_data[3]``  ``u_pad_adc_b_data_3``
North  6         886          ``adc_dco_b``      ``u_pad_adc_dco_b``
North  7         966          ``adc_b_data[4]``  ``u_pad_adc_b_data_4``
North  8         1046         ``adc_b_data[5]``  ``u_pad_adc_b_data_5``
North  9         1126         ``adc_b_data[6]``  ``u_pad_adc_b_data_6``
North  10        1206         ``adc_b_data[7]``  ``u_pad_adc_b_data_7``
North  11        1452         pad supply         ``u_pad_iovdd_north``
North  12        1694         core ground        ``u_pad_vss_north``
North  13        1937         core supply        ``u_pad_vdd_north``
North  14        2180         pad ground         ``u_pad_iovss_north``
South  1         421          pad supply         ``u_pad_iovdd_south``
South  2         585          ``pos_frame``      ``u_pad_pos_frame``
South  3         665          ``pos_data[0]``    ``u_pad_pos_data_0``
South  4         745          ``pos_data[1]``    ``u_pad_pos_data_1``
South  5         825          ``pos_clk``        ``u_pad_pos_clk``
South  6         905          ``pos_data[2]``    ``u_pad_pos_data_2``
South  7         985          ``pos_data[3]``    ``u_pad_pos_data_3``
South  8         1128         ``rst_n``          ``u_pad_rst_n``
South  9         1290         ``core_clk``       ``u_pad_core_clk``
South  10        1533         core ground        ``u_pad_vss_south``
South  11        1836         core supply        ``u_pad_vdd_south``
South  12        2139         pad ground         ``u_pad_iovss_south``
East   1         421          core ground        ``u_pad_vss_east``
East   2         582          pad supply         ``u_pad_iovdd_east``
East   3         771          ``scan_in[0]``     ``u_pad_scan_in_0``
East   4         851          ``scan_out[0]``    ``u_pad_scan_out_0``
East   5         931          ``scan_in[1]``     ``u_pad_scan_in_1``
East   6         1011         ``scan_out[1]``    ``u_pad_scan_out_1``
East   7         1091         ``scan_en``        ``u_pad_scan_en``
East   8         1171         ``test_mode``      ``u_pad_test_mode``
East   9         1251         ``spi_cs_n``       ``u_pad_spi_cs_n``
East   10        1331         ``spi_sck``        ``u_pad_spi_sck``
East   11        1411         ``spi_mosi``       ``u_pad_spi_mosi``
East   12        1491         ``spi_miso``       ``u_pad_spi_miso``
East   13        1571         ``irq``            ``u_pad_irq``
East   14        1651         ``scan_in[2]``     ``u_pad_scan_in_2``
East   15        1731         ``scan_out[2]``    ``u_pad_scan_out_2``
East   16        1811         ``scan_in[3]``     ``u_pad_scan_in_3``
East   17        1891         ``scan_out[3]``    ``u_pad_scan_out_3``
East   18        2079         pad ground         ``u_pad_iovss_east``
East   19        2240         core supply        ``u_pad_vdd_east``
=====  ========  ===========  =================  ======================
