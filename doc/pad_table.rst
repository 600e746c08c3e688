.. Written by scripts/pad_order.py from the layout's DEF; die 2571 um.

=====  ========  ===========  =================  ======================
Edge   Position  Centre (um)  Pad                Instance
=====  ========  ===========  =================  ======================
West   1         435          pad ground         ``u_pad_iovss_west``
West   2         686          core supply        ``u_pad_vdd_west``
West   3         885          ``adc_a_frame``    ``u_pad_adc_a_frame``
West   4         965          ``adc_a_data[0]``  ``u_pad_adc_a_data_0``
West   5         1045         ``adc_a_data[1]``  ``u_pad_adc_a_data_1``
West   6         1125         ``adc_a_data[2]``  ``u_pad_adc_a_data_2``
West   7         1205         ``adc_a_data[3]``  ``u_pad_adc_a_data_3``
West   8         1285         ``adc_dco_a``      ``u_pad_adc_dco_a``
West   9         1365         ``adc_a_data[4]``  ``u_pad_adc_a_data_4``
West   10        1445         ``adc_a_data[5]``  ``u_pad_adc_a_data_5``
West   11        1525         ``adc_a_data[6]``  ``u_pad_adc_a_data_6``
West   12        1605         ``adc_a_data[7]``  ``u_pad_adc_a_data_7``
West   13        1884         core ground        ``u_pad_vss_west``
West   14        2135         pad supply         ``u_pad_iovdd_west``
North  1         460          ``adc_b_frame``    ``u_pad_adc_b_frame``
North  2         540          ``adc_b_data[0]``  ``u_pad_adc_b_data_0``
North  3         620          ``adc_b_data[1]``  ``u_pad_adc_b_data_1``
North  4         700          ``adc_b_data[2]``  ``u_pad_adc_b_data_2``
North  5         780          ``adc_b_data[3]``  ``u_pad_adc_b_data_3``
North  6         860          ``adc_dco_b``      ``u_pad_adc_dco_b``
North  7         940          ``adc_b_data[4]``  ``u_pad_adc_b_data_4``
North  8         1020         ``adc_b_data[5]``  ``u_pad_adc_b_data_5``
North  9         1100         ``adc_b_data[6]``  ``u_pad_adc_b_data_6``
North  10        1180         ``adc_b_data[7]``  ``u_pad_adc_b_data_7``
North  11        1401         pad supply         ``u_pad_iovdd_north``
North  12        1633         core ground        ``u_pad_vss_north``
North  13        1864         core supply        ``u_pad_vdd_north``
North  14        2096         pad ground         ``u_pad_iovss_north``
South  1         416          pad supply         ``u_pad_iovdd_south``
South  2         562          ``pos_frame``      ``u_pad_pos_frame``
South  3         642          ``pos_data[0]``    ``u_pad_pos_data_0``
South  4         722          ``pos_data[1]``    ``u_pad_pos_data_1``
South  5         802          ``pos_clk``        ``u_pad_pos_clk``
South  6         882          ``pos_data[2]``    ``u_pad_pos_data_2``
South  7         962          ``pos_data[3]``    ``u_pad_pos_data_3``
South  8         1092         ``rst_n``          ``u_pad_rst_n``
South  9         1246         ``core_clk``       ``u_pad_core_clk``
South  10        1478         core ground        ``u_pad_vss_south``
South  11        1768         core supply        ``u_pad_vdd_south``
South  12        2057         pad ground         ``u_pad_iovss_south``
East   1         416          core ground        ``u_pad_vss_east``
East   2         571          pad supply         ``u_pad_iovdd_east``
East   3         725          ``scan_in[0]``     ``u_pad_scan_in_0``
East   4         805          ``scan_out[0]``    ``u_pad_scan_out_0``
East   5         885          ``scan_in[1]``     ``u_pad_scan_in_1``
East   6         965          ``scan_out[1]``    ``u_pad_scan_out_1``
East   7         1045         ``scan_en``        ``u_pad_scan_en``
East   8         1125         ``test_mode``      ``u_pad_test_mode``
East   9         1205         ``spi_cs_n``       ``u_pad_spi_cs_n``
East   10        1285         ``spi_sck``        ``u_pad_spi_sck``
East   11        1365         ``spi_mosi``       ``u_pad_spi_mosi``
East   12        1445         ``spi_miso``       ``u_pad_spi_miso``
East   13        1525         ``irq``            ``u_pad_irq``
East   14        1605         ``scan_in[2]``     ``u_pad_scan_in_2``
East   15        1685         ``scan_out[2]``    ``u_pad_scan_out_2``
East   16        1765         ``scan_in[3]``     ``u_pad_scan_in_3``
East   17        1845         ``scan_out[3]``    ``u_pad_scan_out_3``
East   18        1999         pad ground         ``u_pad_iovss_east``
East   19        2154         core supply        ``u_pad_vdd_east``
=====  ========  ===========  =================  ======================
