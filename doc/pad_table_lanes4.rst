.. Written by scripts/pad_order.py from the layout's DEF; die 2631 um.

=====  ========  ===========  =================  ======================
Edge   Position  Centre (um)  Pad                Instance
=====  ========  ===========  =================  ======================
West   1         439          pad ground         ``u_pad_iovss_west``
West   2         698          core supply        ``u_pad_vdd_west``
West   3         915          ``adc_a_frame``    ``u_pad_adc_a_frame``
West   4         995          ``adc_a_data[0]``  ``u_pad_adc_a_data_0``
West   5         1075         ``adc_a_data[1]``  ``u_pad_adc_a_data_1``
West   6         1155         ``adc_a_data[2]``  ``u_pad_adc_a_data_2``
West   7         1235         ``adc_a_data[3]``  ``u_pad_adc_a_data_3``
West   8         1315         ``adc_dco_a``      ``u_pad_adc_dco_a``
West   9         1395         ``adc_a_data[4]``  ``u_pad_adc_a_data_4``
West   10        1475         ``adc_a_data[5]``  ``u_pad_adc_a_data_5``
West   11        1555         ``adc_a_data[6]``  ``u_pad_adc_a_data_6``
West   12        1635         ``adc_a_data[7]``  ``u_pad_adc_a_data_7``
West   13        1932         core ground        ``u_pad_vss_west``
West   14        2191         pad supply         ``u_pad_iovdd_west``
North  1         477          ``adc_b_frame``    ``u_pad_adc_b_frame``
North  2         557          ``adc_b_data[0]``  ``u_pad_adc_b_data_0``
North  3         637          ``adc_b_data[1]``  ``u_pad_adc_b_data_1``
North  4         717          ``adc_b_data[2]``  ``u_pad_adc_b_data_2``
North  5         797          ``adc_b_data[3]``  ``u_pad_adc_b_data_3``
North  6         877          ``adc_dco_b``      ``u_pad_adc_dco_b``
North  7         957          ``adc_b_data[4]``  ``u_pad_adc_b_data_4``
North  8         1037         ``adc_b_data[5]``  ``u_pad_adc_b_data_5``
North  9         1117         ``adc_b_data[6]``  ``u_pad_adc_b_data_6``
North  10        1197         ``adc_b_data[7]``  ``u_pad_adc_b_data_7``
North  11        1434         pad supply         ``u_pad_iovdd_north``
North  12        1673         core ground        ``u_pad_vss_north``
North  13        1912         core supply        ``u_pad_vdd_north``
North  14        2151         pad ground         ``u_pad_iovss_north``
South  1         419          pad supply         ``u_pad_iovdd_south``
South  2         577          ``pos_frame``      ``u_pad_pos_frame``
South  3         657          ``pos_data[0]``    ``u_pad_pos_data_0``
South  4         737          ``pos_data[1]``    ``u_pad_pos_data_1``
South  5         817          ``pos_clk``        ``u_pad_pos_clk``
South  6         897          ``pos_data[2]``    ``u_pad_pos_data_2``
South  7         977          ``pos_data[3]``    ``u_pad_pos_data_3``
South  8         1116         ``rst_n``          ``u_pad_rst_n``
South  9         1275         ``core_clk``       ``u_pad_core_clk``
South  10        1514         core ground        ``u_pad_vss_south``
South  11        1813         core supply        ``u_pad_vdd_south``
South  12        2111         pad ground         ``u_pad_iovss_south``
East   1         419          core ground        ``u_pad_vss_east``
East   2         578          pad supply         ``u_pad_iovdd_east``
East   3         755          ``scan_in[0]``     ``u_pad_scan_in_0``
East   4         835          ``scan_out[0]``    ``u_pad_scan_out_0``
East   5         915          ``scan_in[1]``     ``u_pad_scan_in_1``
East   6         995          ``scan_out[1]``    ``u_pad_scan_out_1``
East   7         1075         ``scan_en``        ``u_pad_scan_en``
East   8         1155         ``test_mode``      ``u_pad_test_mode``
East   9         1235         ``spi_cs_n``       ``u_pad_spi_cs_n``
East   10        1315         ``spi_sck``        ``u_pad_spi_sck``
East   11        1395         ``spi_mosi``       ``u_pad_spi_mosi``
East   12        1475         ``spi_miso``       ``u_pad_spi_miso``
East   13        1555         ``irq``            ``u_pad_irq``
East   14        1635         ``scan_in[2]``     ``u_pad_scan_in_2``
East   15        1715         ``scan_out[2]``    ``u_pad_scan_out_2``
East   16        1795         ``scan_in[3]``     ``u_pad_scan_in_3``
East   17        1875         ``scan_out[3]``    ``u_pad_scan_out_3``
East   18        2052         pad ground         ``u_pad_iovss_east``
East   19        2211         core supply        ``u_pad_vdd_east``
=====  ========  ===========  =================  ======================
