r17: tile boundary, hierarchical against flat timing
====================================================

Written by ``make boundary-correlation`` (``scripts/boundary_correlation.tcl``) on the r17 top after its ECO, from sign-off's own netlists and SPEF; copied here unchanged below this paragraph. The causes are discussed in the r17 run record.

Setup at SS
===========

The flat view times the top with the tile's netlist and SPEF in each instance, the hierarchical view with the tile's model sart_tile_slow.lib. Diff. is the hierarchical slack less the flat one, so that a positive figure is optimism of the model. Launch and Capture are the clock latencies at the registers, and at the tile's clock pin where the model stands for the register. Pin and Pin slew are the data arrival and transition at the tile pin (flat: at the tile-side cell pin next to it), End the data arrival at the capture, Check the setup or hold figure of the capture, and Clock slew the transition at the tile's clock pin (flat: at the first cell inside). Times are in ps.

Top to tile
-----------

.. list-table::
   :header-rows: 2

   * - Tile pin
     - Tile register
     - Top end
     - Slack
     - 
     - 
     - Hierarchical
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Flat
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 
     - 
     - 
     - Hier.
     - Flat
     - Diff.
     - Launch
     - Capture
     - CRPR
     - Check
     - Pin
     - Pin slew
     - End
     - Clock slew
     - Launch
     - Capture
     - CRPR
     - Check
     - Pin
     - Pin slew
     - End
     - Clock slew
   * - ``u_tile[3]/cfg_lane[1]``
     - ``u_tile[3]/config_lane[1]$_DFF_P_/D``
     - ``u_decoder.cfg_lane[1]$_DFF_P_/QN``
     - 0.1
     - -1.1
     - 1.2
     - 645.3
     - 357.1
     - 7.0
     - -0.2
     - 1246.3
     - 28.6
     - 1246.3
     - 47.6
     - 645.3
     - 611.8
     - 7.0
     - 16.8
     - 1246.4
     - 28.7
     - 1485.2
     - 61.8
   * - ``u_tile[3]/recip_data[24]``
     - ``u_tile[3]/recip_write_data[24]$_DFF_P_/D``
     - ``u_decoder.recip_data[24]$_DFF_P_/QN``
     - 15.4
     - -0.5
     - 15.9
     - 641.7
     - 357.1
     - 7.0
     - -15.6
     - 1246.4
     - 69.9
     - 1246.4
     - 47.6
     - 641.7
     - 594.2
     - 7.0
     - 31.9
     - 1246.5
     - 69.9
     - 1451.9
     - 61.8
   * - ``u_tile[7]/recip_data[24]``
     - ``u_tile[7]/recip_write_data[24]$_DFF_P_/D``
     - ``u_decoder.recip_data[24]$_DFF_P_/QN``
     - 19.0
     - 3.3
     - 15.7
     - 641.7
     - 356.9
     - 7.0
     - -15.6
     - 1242.6
     - 68.7
     - 1242.6
     - 47.2
     - 641.7
     - 594.0
     - 7.0
     - 31.9
     - 1242.7
     - 68.8
     - 1447.8
     - 61.3
   * - ``u_tile[3]/recip_data[88]``
     - ``u_tile[3]/recip_write_data[88]$_DFF_P_/D``
     - ``u_decoder.recip_data[88]$_DFF_P_/QN``
     - 14.7
     - 6.9
     - 7.8
     - 638.6
     - 357.1
     - 7.0
     - -34.3
     - 1265.7
     - 51.2
     - 1265.7
     - 47.6
     - 638.6
     - 596.1
     - 7.0
     - 30.4
     - 1265.8
     - 51.2
     - 1447.9
     - 61.8
   * - ``u_tile[7]/recip_addr[1]``
     - ``u_tile[7]/recip_write_address[1]$_DFF_P_/D``
     - ``u_decoder.recip_addr[1]$_DFF_P_/QN``
     - 20.0
     - 8.7
     - 11.3
     - 642.5
     - 356.9
     - 7.0
     - -71.1
     - 1297.1
     - 53.9
     - 1297.1
     - 47.2
     - 642.5
     - 592.7
     - 7.0
     - 37.2
     - 1297.2
     - 53.9
     - 1435.9
     - 61.3
   * - ``u_tile[7]/recip_data[88]``
     - ``u_tile[7]/recip_write_data[88]$_DFF_P_/D``
     - ``u_decoder.recip_data[88]$_DFF_P_/QN``
     - 16.3
     - 8.7
     - 7.6
     - 638.6
     - 356.9
     - 7.0
     - -34.3
     - 1263.9
     - 50.7
     - 1263.9
     - 47.2
     - 638.6
     - 595.9
     - 7.0
     - 30.4
     - 1264.0
     - 50.7
     - 1445.9
     - 61.3
   * - ``u_tile[3]/recip_addr[1]``
     - ``u_tile[3]/recip_write_address[1]$_DFF_P_/D``
     - ``u_decoder.recip_addr[1]$_DFF_P_/QN``
     - 20.9
     - 9.7
     - 11.2
     - 642.5
     - 357.1
     - 7.0
     - -71.1
     - 1296.4
     - 53.7
     - 1296.4
     - 47.6
     - 642.5
     - 593.0
     - 7.0
     - 37.2
     - 1296.5
     - 53.8
     - 1435.2
     - 61.8
   * - ``u_tile[7]/res_bin[5]``
     - ``u_tile[7]/residual_bin[5]$_DFF_P_/D``
     - ``u_sequencer.res_bin[5]$_DFF_P_/QN``
     - 22.9
     - 17.7
     - 5.2
     - 632.3
     - 356.9
     - 7.0
     - -3.7
     - 1226.8
     - 36.4
     - 1226.8
     - 47.2
     - 632.3
     - 604.4
     - 7.0
     - 19.3
     - 1226.9
     - 36.5
     - 1456.5
     - 61.3
   * - ``u_tile[7]/recip_data[92]``
     - ``u_tile[7]/recip_write_data[92]$_DFF_P_/D``
     - ``u_decoder.recip_data[92]$_DFF_P_/QN``
     - 25.0
     - 18.9
     - 6.1
     - 639.3
     - 356.9
     - 7.0
     - -51.4
     - 1272.3
     - 46.4
     - 1272.3
     - 47.2
     - 639.3
     - 595.8
     - 7.0
     - 28.0
     - 1272.4
     - 46.5
     - 1437.9
     - 61.3
   * - ``u_tile[7]/recip_data[0]``
     - ``u_tile[7]/recip_write_data[0]$_DFF_P_/D``
     - ``u_decoder.recip_data[0]$_DFF_P_/QN``
     - 19.6
     - 19.1
     - 0.5
     - 642.1
     - 356.9
     - 7.0
     - -18.7
     - 1245.2
     - 24.0
     - 1245.2
     - 47.2
     - 642.1
     - 603.0
     - 7.0
     - 18.4
     - 1245.2
     - 24.0
     - 1454.5
     - 61.3
   * - ``u_tile[3]/recip_data[92]``
     - ``u_tile[3]/recip_write_data[92]$_DFF_P_/D``
     - ``u_decoder.recip_data[92]$_DFF_P_/QN``
     - 25.6
     - 19.7
     - 5.9
     - 639.3
     - 357.1
     - 7.0
     - -51.4
     - 1271.9
     - 46.3
     - 1271.9
     - 47.6
     - 639.3
     - 596.0
     - 7.0
     - 28.0
     - 1271.9
     - 46.3
     - 1437.5
     - 61.8
   * - ``u_tile[3]/recip_data[105]``
     - ``u_tile[3]/recip_write_data[105]$_DFF_P_/D``
     - ``u_decoder.recip_data[105]$_DFF_P_/QN``
     - 23.3
     - 19.8
     - 3.5
     - 639.8
     - 357.1
     - 7.0
     - -68.2
     - 1291.0
     - 36.5
     - 1291.0
     - 47.6
     - 639.8
     - 595.8
     - 7.0
     - 26.7
     - 1291.1
     - 36.6
     - 1438.3
     - 61.8
   * - ``u_tile[7]/res_bin[3]``
     - ``u_tile[7]/residual_bin[3]$_DFF_P_/D``
     - ``u_sequencer.res_bin[3]$_DFF_P_/QN``
     - 23.5
     - 20.2
     - 3.3
     - 634.1
     - 356.9
     - 7.0
     - -2.9
     - 1225.4
     - 33.7
     - 1225.4
     - 47.2
     - 634.1
     - 611.4
     - 7.0
     - 18.0
     - 1225.5
     - 33.9
     - 1462.2
     - 61.3
   * - ``u_tile[3]/res_bin[5]``
     - ``u_tile[3]/residual_bin[5]$_DFF_P_/D``
     - ``u_sequencer.res_bin[5]$_DFF_P_/QN``
     - 26.1
     - 21.6
     - 4.5
     - 632.3
     - 357.1
     - 7.0
     - -3.7
     - 1223.8
     - 34.8
     - 1223.8
     - 47.6
     - 632.3
     - 604.6
     - 7.0
     - 19.3
     - 1223.9
     - 34.8
     - 1452.9
     - 61.8
   * - ``u_tile[3]/recip_data[106]``
     - ``u_tile[3]/recip_write_data[106]$_DFF_P_/D``
     - ``u_decoder.recip_data[106]$_DFF_P_/QN``
     - 25.7
     - 22.0
     - 3.7
     - 639.8
     - 357.1
     - 7.0
     - -4.7
     - 1225.2
     - 32.3
     - 1225.2
     - 47.6
     - 639.8
     - 596.3
     - 7.0
     - 33.1
     - 1225.2
     - 32.4
     - 1430.3
     - 61.8
   * - ``u_tile[3]/recip_data[0]``
     - ``u_tile[3]/recip_write_data[0]$_DFF_P_/D``
     - ``u_decoder.recip_data[0]$_DFF_P_/QN``
     - 22.4
     - 22.8
     - -0.4
     - 642.1
     - 357.1
     - 7.0
     - -18.7
     - 1242.5
     - 22.0
     - 1242.5
     - 47.6
     - 642.1
     - 603.2
     - 7.0
     - 18.4
     - 1242.5
     - 22.1
     - 1451.0
     - 61.8
   * - ``u_tile[7]/recip_data[106]``
     - ``u_tile[7]/recip_write_data[106]$_DFF_P_/D``
     - ``u_decoder.recip_data[106]$_DFF_P_/QN``
     - 28.2
     - 24.9
     - 3.3
     - 639.8
     - 356.9
     - 7.0
     - -4.7
     - 1222.6
     - 30.9
     - 1222.6
     - 47.2
     - 639.8
     - 596.0
     - 7.0
     - 33.1
     - 1222.6
     - 30.9
     - 1427.1
     - 61.3
   * - ``u_tile[3]/recip_data[20]``
     - ``u_tile[3]/recip_write_data[20]$_DFF_P_/D``
     - ``u_decoder.recip_data[20]$_DFF_P_/QN``
     - 36.1
     - 29.2
     - 6.9
     - 641.0
     - 357.1
     - 7.0
     - -50.9
     - 1261.0
     - 49.5
     - 1261.0
     - 47.6
     - 641.0
     - 594.8
     - 7.0
     - 20.2
     - 1261.1
     - 49.6
     - 1434.4
     - 61.8
   * - ``u_tile[7]/recip_data[20]``
     - ``u_tile[7]/recip_write_data[20]$_DFF_P_/D``
     - ``u_decoder.recip_data[20]$_DFF_P_/QN``
     - 37.0
     - 30.2
     - 6.8
     - 641.0
     - 356.9
     - 7.0
     - -50.9
     - 1259.9
     - 49.3
     - 1259.9
     - 47.2
     - 641.0
     - 594.5
     - 7.0
     - 20.2
     - 1259.9
     - 49.3
     - 1433.1
     - 61.3
   * - ``u_tile[7]/cfg_lane[1]``
     - ``u_tile[7]/config_lane[1]$_DFF_P_/D``
     - ``u_decoder.cfg_lane[1]$_DFF_P_/QN``
     - 35.9
     - 31.2
     - 4.7
     - 645.3
     - 356.9
     - 7.0
     - -0.2
     - 1210.3
     - 39.1
     - 1210.3
     - 47.2
     - 645.3
     - 611.6
     - 7.0
     - 16.8
     - 1210.4
     - 39.4
     - 1452.7
     - 61.3

Tile to top
-----------

.. list-table::
   :header-rows: 2

   * - Tile pin
     - Tile register
     - Top end
     - Slack
     - 
     - 
     - Hierarchical
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Flat
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 
     - 
     - 
     - Hier.
     - Flat
     - Diff.
     - Launch
     - Capture
     - CRPR
     - Check
     - Pin
     - Pin slew
     - End
     - Clock slew
     - Launch
     - Capture
     - CRPR
     - Check
     - Pin
     - Pin slew
     - End
     - Clock slew
   * - ``u_tile[7]/psum[30]``
     - ``u_tile[7]/u_residual.psum[30]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[3].g_slot[1].sum_q[20]$_DFF_P_/D``
     - -7.7
     - -18.1
     - 10.4
     - 405.8
     - 565.0
     - 7.0
     - 41.2
     - 794.9
     - 60.6
     - 1420.5
     - 47.2
     - 679.0
     - 565.0
     - 7.0
     - 41.2
     - 803.6
     - 61.4
     - 1430.9
     - 61.3
   * - ``u_tile[7]/psum[58]``
     - ``u_tile[7]/u_residual.psum[58]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[3].g_slot[2].sum_q[24]$_DFF_P_/D``
     - -5.3
     - -15.3
     - 10.0
     - 405.8
     - 563.8
     - 7.0
     - 41.5
     - 798.8
     - 43.7
     - 1416.7
     - 47.2
     - 678.8
     - 563.8
     - 7.0
     - 41.5
     - 808.0
     - 44.4
     - 1426.6
     - 61.3
   * - ``u_tile[7]/psum[0]``
     - ``u_tile[7]/u_residual.psum[0]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[3].g_slot[0].sum_q[14]$_DFF_P_/D``
     - 4.8
     - -5.5
     - 10.3
     - 405.8
     - 567.4
     - 7.0
     - 37.7
     - 795.0
     - 56.8
     - 1414.0
     - 47.2
     - 682.2
     - 567.4
     - 7.0
     - 37.7
     - 804.0
     - 57.0
     - 1424.2
     - 61.3
   * - ``u_tile[3]/psum[72]``
     - ``u_tile[3]/u_residual.psum[72]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[3].g_slot[3].sum_q[24]$_DFF_P_/D``
     - 5.9
     - -4.1
     - 10.0
     - 405.9
     - 566.6
     - 7.0
     - 26.0
     - 795.6
     - 74.4
     - 1423.7
     - 47.6
     - 681.9
     - 566.6
     - 7.0
     - 26.0
     - 804.5
     - 74.7
     - 1433.8
     - 61.8
   * - ``u_tile[7]/psum[48]``
     - ``u_tile[7]/u_residual.psum[48]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[3].g_slot[2].sum_q[23]$_DFF_P_/D``
     - 7.0
     - -3.2
     - 10.2
     - 405.8
     - 563.8
     - 7.0
     - 35.5
     - 811.7
     - 58.4
     - 1410.4
     - 47.2
     - 682.2
     - 563.8
     - 7.0
     - 35.5
     - 820.1
     - 58.7
     - 1420.6
     - 61.3
   * - ``u_tile[7]/psum[9]``
     - ``u_tile[7]/u_residual.psum[9]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[3].g_slot[0].sum_q[23]$_DFF_P_/D``
     - 16.7
     - 6.3
     - 10.4
     - 405.8
     - 566.6
     - 7.0
     - 35.3
     - 793.4
     - 52.1
     - 1403.7
     - 47.2
     - 681.5
     - 566.6
     - 7.0
     - 35.3
     - 802.5
     - 52.8
     - 1414.1
     - 61.3
   * - ``u_tile[4]/psum[6]``
     - ``u_tile[4]/u_residual.psum[6]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[0].g_slot[0].sum_q[24]$_DFF_P_/D``
     - 32.7
     - 19.8
     - 12.9
     - 407.1
     - 599.1
     - 30.9
     - 30.2
     - 795.2
     - 54.7
     - 1449.1
     - 54.1
     - 685.2
     - 599.1
     - 30.9
     - 30.2
     - 806.5
     - 55.6
     - 1461.9
     - 69.5
   * - ``u_tile[4]/psum[48]``
     - ``u_tile[4]/u_residual.psum[48]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[0].g_slot[2].sum_q[19]$_DFF_P_/D``
     - 67.4
     - 54.6
     - 12.8
     - 407.1
     - 600.1
     - 30.9
     - 36.2
     - 810.3
     - 41.8
     - 1409.4
     - 54.1
     - 686.0
     - 600.1
     - 30.9
     - 36.2
     - 821.6
     - 42.2
     - 1422.2
     - 69.5
   * - ``u_tile[4]/psum[28]``
     - ``u_tile[4]/u_residual.psum[28]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[0].g_slot[1].sum_q[23]$_DFF_P_/D``
     - 70.8
     - 58.1
     - 12.7
     - 407.1
     - 596.4
     - 30.9
     - 37.4
     - 795.0
     - 45.4
     - 1401.0
     - 54.1
     - 683.5
     - 596.4
     - 30.9
     - 37.4
     - 806.2
     - 45.9
     - 1413.8
     - 69.5
   * - ``u_tile[0]/psum[72]``
     - ``u_tile[0]/u_residual.psum[72]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[0].g_slot[3].sum_q[20]$_DFF_P_/D``
     - 109.9
     - 97.2
     - 12.7
     - 407.5
     - 604.4
     - 30.9
     - 41.9
     - 795.6
     - 68.8
     - 1365.4
     - 55.1
     - 686.1
     - 604.4
     - 30.9
     - 41.9
     - 807.1
     - 69.0
     - 1378.1
     - 70.6
   * - ``u_tile[5]/psum[48]``
     - ``u_tile[5]/u_residual.psum[48]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[1].g_slot[2].sum_q[24]$_DFF_P_/D``
     - 132.9
     - 121.2
     - 11.7
     - 406.6
     - 611.1
     - 42.3
     - 18.4
     - 809.9
     - 45.2
     - 1384.1
     - 51.9
     - 684.7
     - 611.1
     - 42.3
     - 18.4
     - 820.1
     - 45.5
     - 1395.8
     - 66.7
   * - ``u_tile[7]/psum[24]``
     - ``u_tile[7]/u_residual.psum[24]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[3].g_slot[1].sum_q[7]$_DFF_P_/D``
     - 137.6
     - 127.1
     - 10.5
     - 405.8
     - 566.1
     - 7.0
     - 42.0
     - 790.6
     - 45.3
     - 1275.6
     - 47.2
     - 680.9
     - 566.1
     - 7.0
     - 42.0
     - 799.3
     - 46.2
     - 1286.0
     - 61.3
   * - ``u_tile[2]/psum[72]``
     - ``u_tile[2]/u_residual.psum[72]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[2].g_slot[3].sum_q[24]$_DFF_P_/D``
     - 144.7
     - 132.6
     - 12.1
     - 367.8
     - 564.8
     - 37.8
     - 19.1
     - 751.8
     - 54.2
     - 1320.8
     - 53.3
     - 645.8
     - 564.8
     - 37.8
     - 19.1
     - 763.0
     - 54.3
     - 1332.9
     - 68.2
   * - ``u_tile[1]/psum[76]``
     - ``u_tile[1]/u_residual.psum[76]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[1].g_slot[3].sum_q[23]$_DFF_P_/D``
     - 147.4
     - 135.9
     - 11.5
     - 406.6
     - 612.7
     - 42.3
     - 18.9
     - 802.2
     - 66.8
     - 1370.7
     - 51.7
     - 684.3
     - 612.7
     - 42.3
     - 18.9
     - 812.7
     - 67.0
     - 1382.2
     - 66.5
   * - ``u_tile[6]/psum[0]``
     - ``u_tile[6]/u_residual.psum[0]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[2].g_slot[0].sum_q[24]$_DFF_P_/D``
     - 152.1
     - 139.6
     - 12.5
     - 368.4
     - 565.2
     - 37.8
     - 18.6
     - 754.8
     - 40.0
     - 1314.3
     - 54.4
     - 647.3
     - 565.2
     - 37.8
     - 18.6
     - 766.4
     - 40.5
     - 1326.8
     - 69.6
   * - ``u_tile[2]/psum[28]``
     - ``u_tile[2]/u_residual.psum[28]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[2].g_slot[1].sum_q[23]$_DFF_P_/D``
     - 153.2
     - 140.8
     - 12.4
     - 367.8
     - 563.2
     - 37.8
     - 23.6
     - 755.4
     - 44.0
     - 1306.3
     - 53.3
     - 643.8
     - 563.2
     - 37.8
     - 23.6
     - 766.1
     - 44.5
     - 1318.6
     - 68.2
   * - ``u_tile[6]/psum[48]``
     - ``u_tile[6]/u_residual.psum[48]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[2].g_slot[2].sum_q[23]$_DFF_P_/D``
     - 156.4
     - 143.8
     - 12.6
     - 368.4
     - 564.4
     - 37.8
     - 23.8
     - 771.2
     - 43.7
     - 1304.1
     - 54.4
     - 647.3
     - 564.4
     - 37.8
     - 23.8
     - 782.2
     - 43.9
     - 1316.6
     - 69.6
   * - ``u_tile[5]/psum[0]``
     - ``u_tile[5]/u_residual.psum[0]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[0].sum_q[23]$_DFF_P_/D``
     - 159.0
     - 147.3
     - 11.7
     - 406.6
     - 613.5
     - 42.3
     - 23.6
     - 799.5
     - 62.9
     - 1355.2
     - 51.9
     - 684.7
     - 613.5
     - 42.3
     - 23.6
     - 810.0
     - 63.3
     - 1367.0
     - 66.7
   * - ``u_tile[5]/psum[24]``
     - ``u_tile[5]/u_residual.psum[24]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[1].sum_q[24]$_DFF_P_/D``
     - 167.2
     - 155.1
     - 12.1
     - 406.6
     - 613.5
     - 42.3
     - 18.5
     - 792.8
     - 49.0
     - 1352.1
     - 51.9
     - 683.3
     - 613.5
     - 42.3
     - 18.5
     - 803.1
     - 50.0
     - 1364.2
     - 66.7
   * - ``u_tile[4]/img_valid``
     - ``u_tile[4]/u_control.readout_valid$_SDFF_PP0_/QN``
     - ``u_image_out.g_data[0].u_gate.u_icg/ENA``
     - 197.4
     - 183.9
     - 13.5
     - 407.1
     - 437.8
     - 30.9
     - 63.2
     - 854.3
     - 78.2
     - 1090.1
     - 54.1
     - 702.4
     - 437.8
     - 30.9
     - 63.2
     - 866.0
     - 78.7
     - 1103.7
     - 69.5

Hold at FF
==========

The flat view times the top with the tile's netlist and SPEF in each instance, the hierarchical view with the tile's model sart_tile_fast.lib. Diff. is the hierarchical slack less the flat one, so that a positive figure is optimism of the model. Launch and Capture are the clock latencies at the registers, and at the tile's clock pin where the model stands for the register. Pin and Pin slew are the data arrival and transition at the tile pin (flat: at the tile-side cell pin next to it), End the data arrival at the capture, Check the setup or hold figure of the capture, and Clock slew the transition at the tile's clock pin (flat: at the first cell inside). Times are in ps.

Top to tile
-----------

.. list-table::
   :header-rows: 2

   * - Tile pin
     - Tile register
     - Top end
     - Slack
     - 
     - 
     - Hierarchical
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Flat
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 
     - 
     - 
     - Hier.
     - Flat
     - Diff.
     - Launch
     - Capture
     - CRPR
     - Check
     - Pin
     - Pin slew
     - End
     - Clock slew
     - Launch
     - Capture
     - CRPR
     - Check
     - Pin
     - Pin slew
     - End
     - Clock slew
   * - ``u_tile[7]/img_addr[5]``
     - ``u_tile[7]/readout_address[5]$_DFF_P_/D``
     - ``u_image_out.img_addr[32]$_DFF_P_/QN``
     - 11.4
     - 10.5
     - 0.9
     - 361.7
     - 285.7
     - -3.4
     - 103.5
     - 405.2
     - 16.3
     - 405.2
     - 38.6
     - 361.7
     - 455.7
     - -3.4
     - -0.2
     - 404.9
     - 15.7
     - 470.6
     - 51.0
   * - ``u_tile[1]/img_rd``
     - ``u_tile[1]/readout$_SDFF_PP0_/D``
     - ``u_image_out.read_at[16]$_DFF_P_/QN``
     - 15.5
     - 11.2
     - 4.3
     - 315.7
     - 270.9
     - -18.9
     - 102.7
     - 378.2
     - 7.4
     - 378.2
     - 44.0
     - 315.7
     - 468.4
     - -18.9
     - 5.4
     - 378.0
     - 7.0
     - 474.1
     - 56.5
   * - ``u_tile[7]/img_addr[0]``
     - ``u_tile[7]/readout_address[0]$_DFF_P_/D``
     - ``u_image_out.img_addr[27]$_DFF_P_/QN``
     - 15.3
     - 14.1
     - 1.2
     - 361.8
     - 285.7
     - -3.4
     - 102.3
     - 407.9
     - 15.4
     - 407.9
     - 38.6
     - 361.8
     - 458.5
     - -3.4
     - 0.8
     - 407.6
     - 14.8
     - 477.9
     - 51.0
   * - ``u_tile[5]/img_rd``
     - ``u_tile[5]/readout$_SDFF_PP0_/D``
     - ``u_image_out.read_at[23]$_DFF_P_/QN``
     - 16.6
     - 14.5
     - 2.1
     - 317.6
     - 271.0
     - -18.9
     - 102.7
     - 379.4
     - 14.5
     - 379.4
     - 44.2
     - 317.6
     - 468.6
     - -18.9
     - 5.4
     - 379.2
     - 14.1
     - 477.6
     - 56.7
   * - ``u_tile[7]/img_addr[6]``
     - ``u_tile[7]/readout_address[6]$_DFF_P_/D``
     - ``u_image_out.img_addr[33]$_DFF_P_/QN``
     - 15.2
     - 15.2
     - 0.0
     - 361.8
     - 285.7
     - -3.4
     - 104.1
     - 409.6
     - 19.0
     - 409.6
     - 38.6
     - 361.8
     - 455.7
     - -3.4
     - -0.2
     - 409.3
     - 18.4
     - 475.2
     - 51.0
   * - ``u_tile[4]/scan_in[2]``
     - ``u_tile[4]/u_lane[0].u_unit.shadow_cos[5]$_DFF_P_/SI``
     - ``scan_in[18]``
     - 8.5
     - 16.6
     - -8.1
     - 371.7
     - 272.1
     - 0.0
     - 119.8
     - 408.4
     - 6.0
     - 408.4
     - 47.2
     - 384.4
     - 458.4
     - 0.0
     - 6.0
     - 420.9
     - 5.6
     - 489.0
     - 59.6
   * - ``u_tile[0]/scan_in[3]``
     - ``u_tile[0]/u_lane[1].u_unit.shadow_sin[0]$_DFF_P_/SI``
     - ``scan_in[3]``
     - 8.9
     - 17.0
     - -8.1
     - 371.7
     - 272.6
     - 0.0
     - 118.4
     - 407.9
     - 6.1
     - 407.9
     - 48.3
     - 384.4
     - 461.0
     - 0.0
     - 6.4
     - 420.5
     - 5.8
     - 492.4
     - 60.7
   * - ``u_tile[7]/img_addr[3]``
     - ``u_tile[7]/readout_address[3]$_DFF_P_/D``
     - ``u_image_out.img_addr[30]$_DFF_P_/QN``
     - 18.0
     - 17.3
     - 0.7
     - 361.8
     - 285.7
     - -3.4
     - 108.8
     - 417.1
     - 17.0
     - 417.1
     - 38.6
     - 361.8
     - 455.9
     - -3.4
     - 0.0
     - 416.8
     - 16.3
     - 477.8
     - 51.0
   * - ``u_tile[4]/recip_data[123]``
     - ``u_tile[4]/recip_write_data[123]$_DFF_P_/D``
     - ``u_decoder.recip_data[123]$_DFF_P_/QN``
     - 21.1
     - 17.8
     - 3.3
     - 362.0
     - 272.1
     - -18.9
     - 123.1
     - 405.5
     - 11.7
     - 405.5
     - 47.2
     - 362.0
     - 457.9
     - -18.9
     - 1.4
     - 405.3
     - 11.4
     - 466.1
     - 59.6
   * - ``u_tile[4]/scan_in[3]``
     - ``u_tile[4]/u_lane[1].u_unit.shadow_sin[0]$_DFF_P_/SI``
     - ``scan_in[19]``
     - 9.6
     - 17.8
     - -8.2
     - 371.7
     - 272.1
     - 0.0
     - 118.4
     - 408.2
     - 6.3
     - 408.2
     - 47.2
     - 384.4
     - 460.4
     - 0.0
     - 6.4
     - 420.7
     - 5.9
     - 492.7
     - 59.6
   * - ``u_tile[4]/recip_data[127]``
     - ``u_tile[4]/recip_write_data[127]$_DFF_P_/D``
     - ``u_decoder.recip_data[127]$_DFF_P_/QN``
     - 23.0
     - 19.5
     - 3.5
     - 361.8
     - 272.1
     - -18.9
     - 122.2
     - 406.3
     - 11.5
     - 406.3
     - 47.2
     - 361.8
     - 458.2
     - -18.9
     - 2.6
     - 406.2
     - 11.3
     - 469.4
     - 59.6
   * - ``u_tile[7]/img_addr[2]``
     - ``u_tile[7]/readout_address[2]$_DFF_P_/D``
     - ``u_image_out.img_addr[29]$_DFF_P_/QN``
     - 20.8
     - 20.8
     - 0.0
     - 361.6
     - 285.7
     - -3.4
     - 96.4
     - 407.5
     - 19.1
     - 407.5
     - 38.6
     - 361.6
     - 455.8
     - -3.4
     - 0.1
     - 407.2
     - 18.4
     - 481.3
     - 51.0
   * - ``u_tile[4]/recip_data[122]``
     - ``u_tile[4]/recip_write_data[122]$_DFF_P_/D``
     - ``u_decoder.recip_data[122]$_DFF_P_/QN``
     - 25.6
     - 22.5
     - 3.1
     - 360.6
     - 272.1
     - -18.9
     - 117.1
     - 403.9
     - 12.8
     - 403.9
     - 47.2
     - 360.6
     - 458.1
     - -18.9
     - 0.4
     - 403.8
     - 12.5
     - 470.1
     - 59.6
   * - ``u_tile[4]/recip_data[30]``
     - ``u_tile[4]/recip_write_data[30]$_DFF_P_/D``
     - ``u_decoder.recip_data[30]$_DFF_P_/QN``
     - 26.1
     - 23.1
     - 3.0
     - 363.3
     - 272.1
     - -18.9
     - 141.3
     - 428.6
     - 32.5
     - 428.6
     - 47.2
     - 363.3
     - 448.5
     - -18.9
     - 5.3
     - 444.0
     - 81.0
     - 466.0
     - 59.6
   * - ``u_tile[7]/img_addr[7]``
     - ``u_tile[7]/readout_address[7]$_DFF_P_/D``
     - ``u_image_out.img_addr[34]$_DFF_P_/QN``
     - 25.1
     - 23.7
     - 1.4
     - 362.0
     - 285.7
     - -3.4
     - 101.9
     - 417.4
     - 13.6
     - 417.4
     - 38.6
     - 362.0
     - 455.7
     - -3.4
     - -0.1
     - 417.3
     - 13.3
     - 483.9
     - 51.0
   * - ``u_tile[4]/scan_in[0]``
     - ``u_tile[4]/u_lane[0].u_unit.weight[1]$_DFF_P_/SI``
     - ``scan_in[16]``
     - 16.0
     - 24.2
     - -8.2
     - 371.7
     - 272.1
     - 0.0
     - 112.3
     - 408.4
     - 6.0
     - 408.4
     - 47.2
     - 384.4
     - 446.5
     - 0.0
     - 5.4
     - 421.0
     - 5.7
     - 484.1
     - 59.6
   * - ``u_tile[0]/recip_data[38]``
     - ``u_tile[0]/recip_write_data[38]$_DFF_P_/D``
     - ``u_decoder.recip_data[38]$_DFF_P_/QN``
     - 27.1
     - 24.2
     - 2.9
     - 363.5
     - 272.6
     - -18.9
     - 122.2
     - 410.9
     - 16.9
     - 410.9
     - 48.3
     - 363.5
     - 458.1
     - -18.9
     - 1.0
     - 410.8
     - 16.7
     - 472.4
     - 60.7
   * - ``u_tile[0]/scan_in[0]``
     - ``u_tile[0]/u_lane[0].u_unit.weight[1]$_DFF_P_/SI``
     - ``scan_in[0]``
     - 16.4
     - 24.4
     - -8.0
     - 371.7
     - 272.6
     - 0.0
     - 112.3
     - 409.3
     - 5.9
     - 409.3
     - 48.3
     - 384.4
     - 447.1
     - 0.0
     - 5.4
     - 421.9
     - 5.6
     - 484.9
     - 60.7
   * - ``u_tile[4]/scan_in[1]``
     - ``u_tile[4]/u_lane[0].u_unit.view_cos[6]$_DFF_P_/SI``
     - ``scan_in[17]``
     - 16.4
     - 24.5
     - -8.1
     - 371.7
     - 272.1
     - 0.0
     - 122.9
     - 419.4
     - 5.9
     - 419.4
     - 47.2
     - 384.4
     - 450.2
     - 0.0
     - 5.6
     - 432.0
     - 5.5
     - 488.4
     - 59.6
   * - ``u_tile[0]/scan_in[1]``
     - ``u_tile[0]/u_lane[0].u_unit.view_cos[6]$_DFF_P_/SI``
     - ``scan_in[1]``
     - 16.9
     - 25.3
     - -8.4
     - 371.7
     - 272.6
     - 0.0
     - 122.9
     - 420.4
     - 6.9
     - 420.4
     - 48.3
     - 384.4
     - 450.8
     - 0.0
     - 5.6
     - 433.0
     - 6.6
     - 489.7
     - 60.7

Tile to top
-----------

.. list-table::
   :header-rows: 2

   * - Tile pin
     - Tile register
     - Top end
     - Slack
     - 
     - 
     - Hierarchical
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Flat
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 
     - 
     - 
     - Hier.
     - Flat
     - Diff.
     - Launch
     - Capture
     - CRPR
     - Check
     - Pin
     - Pin slew
     - End
     - Clock slew
     - Launch
     - Capture
     - CRPR
     - Check
     - Pin
     - Pin slew
     - End
     - Clock slew
   * - ``u_tile[1]/psum[0]``
     - ``u_tile[1]/u_residual.psum[0]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[0].sum_q[0]$_DFF_P_/D``
     - 18.9
     - 11.4
     - 7.5
     - 238.0
     - 461.4
     - -26.7
     - 6.0
     - 446.3
     - 14.5
     - 467.5
     - 44.0
     - 386.7
     - 461.4
     - -26.7
     - 6.0
     - 438.4
     - 15.1
     - 460.0
     - 56.5
   * - ``u_tile[1]/psum[23]``
     - ``u_tile[1]/u_residual.psum[23]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[0].sum_q[24]$_DFF_P_/D``
     - 21.7
     - 14.5
     - 7.2
     - 238.0
     - 458.5
     - -26.7
     - 5.4
     - 441.9
     - 8.4
     - 466.9
     - 44.0
     - 385.7
     - 458.5
     - -26.7
     - 5.4
     - 434.2
     - 8.8
     - 459.7
     - 56.5
   * - ``u_tile[1]/psum[20]``
     - ``u_tile[1]/u_residual.psum[20]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[0].sum_q[21]$_DFF_P_/D``
     - 22.4
     - 15.4
     - 7.0
     - 238.0
     - 460.7
     - -26.7
     - 5.6
     - 444.1
     - 10.6
     - 469.9
     - 44.0
     - 385.6
     - 460.7
     - -26.7
     - 5.6
     - 436.4
     - 11.2
     - 463.0
     - 56.5
   * - ``u_tile[1]/psum[95]``
     - ``u_tile[1]/u_residual.psum[95]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[1].g_slot[3].sum_q[24]$_DFF_P_/D``
     - 22.4
     - 15.7
     - 6.7
     - 238.0
     - 457.0
     - -26.7
     - 5.1
     - 449.3
     - 20.8
     - 465.7
     - 44.0
     - 384.3
     - 457.0
     - -26.7
     - 5.1
     - 442.0
     - 21.1
     - 459.1
     - 56.5
   * - ``u_tile[1]/psum[19]``
     - ``u_tile[1]/u_residual.psum[19]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[0].sum_q[20]$_DFF_P_/D``
     - 23.0
     - 15.8
     - 7.2
     - 238.0
     - 460.6
     - -26.7
     - 5.6
     - 442.4
     - 10.3
     - 470.5
     - 44.0
     - 385.5
     - 460.6
     - -26.7
     - 5.6
     - 434.8
     - 10.8
     - 463.4
     - 56.5
   * - ``u_tile[0]/img_data[6]``
     - ``u_tile[0]/u_image.read_data[6]$_DFF_P_/QN``
     - ``u_image_out.g_data[0].data_q[6]$_DFF_P_/D``
     - 23.1
     - 16.1
     - 7.0
     - 241.0
     - 465.2
     - -18.9
     - 4.5
     - 470.8
     - 8.3
     - 481.9
     - 48.3
     - 381.2
     - 465.2
     - -18.9
     - 4.5
     - 463.5
     - 8.6
     - 474.9
     - 60.7
   * - ``u_tile[1]/psum[24]``
     - ``u_tile[1]/u_residual.psum[24]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[1].sum_q[0]$_DFF_P_/D``
     - 23.2
     - 16.2
     - 7.0
     - 238.0
     - 458.3
     - -26.7
     - 5.2
     - 445.7
     - 17.1
     - 468.1
     - 44.0
     - 385.6
     - 458.3
     - -26.7
     - 5.2
     - 437.5
     - 17.9
     - 461.1
     - 56.5
   * - ``u_tile[0]/img_data[10]``
     - ``u_tile[0]/u_image.read_data[10]$_DFF_P_/QN``
     - ``u_image_out.g_data[0].data_q[10]$_DFF_P_/D``
     - 23.4
     - 16.4
     - 7.0
     - 241.0
     - 465.1
     - -18.9
     - 4.5
     - 470.4
     - 9.4
     - 482.1
     - 48.3
     - 380.7
     - 465.1
     - -18.9
     - 4.5
     - 463.1
     - 9.6
     - 475.1
     - 60.7
   * - ``u_tile[5]/psum[95]``
     - ``u_tile[5]/u_residual.psum[95]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[1].g_slot[3].sum_q[23]$_DFF_P_/D``
     - 23.4
     - 16.8
     - 6.6
     - 238.0
     - 457.6
     - -26.7
     - 5.1
     - 445.0
     - 8.3
     - 467.4
     - 44.2
     - 384.4
     - 457.6
     - -26.7
     - 5.1
     - 438.0
     - 8.7
     - 460.8
     - 56.7
   * - ``u_tile[0]/img_data[11]``
     - ``u_tile[0]/u_image.read_data[11]$_DFF_P_/QN``
     - ``u_image_out.g_data[0].data_q[11]$_DFF_P_/D``
     - 24.0
     - 16.9
     - 7.1
     - 241.0
     - 465.2
     - -18.9
     - 4.6
     - 472.0
     - 9.0
     - 482.9
     - 48.3
     - 380.7
     - 465.2
     - -18.9
     - 4.6
     - 464.7
     - 9.2
     - 475.8
     - 60.7
   * - ``u_tile[1]/psum[18]``
     - ``u_tile[1]/u_residual.psum[18]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[0].sum_q[18]$_DFF_P_/D``
     - 24.8
     - 17.1
     - 7.7
     - 238.0
     - 460.5
     - -26.7
     - 5.6
     - 439.8
     - 8.4
     - 472.1
     - 44.0
     - 385.6
     - 460.5
     - -26.7
     - 5.6
     - 431.9
     - 8.4
     - 464.5
     - 56.5
   * - ``u_tile[1]/psum[22]``
     - ``u_tile[1]/u_residual.psum[22]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[0].sum_q[22]$_DFF_P_/D``
     - 24.6
     - 17.3
     - 7.3
     - 238.0
     - 460.7
     - -26.7
     - 5.7
     - 442.1
     - 7.7
     - 472.3
     - 44.0
     - 385.7
     - 460.7
     - -26.7
     - 5.7
     - 434.5
     - 8.0
     - 464.9
     - 56.5
   * - ``u_tile[1]/psum[16]``
     - ``u_tile[1]/u_residual.psum[16]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[0].sum_q[17]$_DFF_P_/D``
     - 24.9
     - 17.5
     - 7.4
     - 238.0
     - 460.5
     - -26.7
     - 5.6
     - 439.9
     - 8.7
     - 472.2
     - 44.0
     - 385.5
     - 460.5
     - -26.7
     - 5.6
     - 432.2
     - 9.1
     - 464.8
     - 56.5
   * - ``u_tile[5]/psum[72]``
     - ``u_tile[5]/u_residual.psum[72]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[1].g_slot[3].sum_q[0]$_DFF_P_/D``
     - 25.1
     - 17.6
     - 7.5
     - 238.0
     - 458.6
     - -26.7
     - 5.4
     - 440.2
     - 6.4
     - 470.4
     - 44.2
     - 386.2
     - 458.6
     - -26.7
     - 5.4
     - 432.6
     - 6.5
     - 463.0
     - 56.7
   * - ``u_tile[0]/img_data[15]``
     - ``u_tile[0]/u_image.read_data[15]$_DFF_P_/QN``
     - ``u_image_out.g_data[0].data_q[15]$_DFF_P_/D``
     - 26.8
     - 19.3
     - 7.5
     - 241.0
     - 465.2
     - -18.9
     - 4.5
     - 474.6
     - 9.1
     - 485.6
     - 48.3
     - 382.0
     - 465.2
     - -18.9
     - 4.5
     - 466.9
     - 9.2
     - 478.2
     - 60.7
   * - ``u_tile[1]/psum[15]``
     - ``u_tile[1]/u_residual.psum[15]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[0].sum_q[15]$_DFF_P_/D``
     - 27.6
     - 20.0
     - 7.6
     - 238.0
     - 460.1
     - -26.7
     - 5.5
     - 441.7
     - 9.2
     - 474.4
     - 44.0
     - 385.5
     - 460.1
     - -26.7
     - 5.5
     - 433.9
     - 9.4
     - 466.8
     - 56.5
   * - ``u_tile[1]/psum[6]``
     - ``u_tile[1]/u_residual.psum[6]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[0].sum_q[6]$_DFF_P_/D``
     - 27.9
     - 20.7
     - 7.2
     - 238.0
     - 461.1
     - -26.7
     - 5.7
     - 442.5
     - 9.0
     - 475.9
     - 44.0
     - 386.0
     - 461.1
     - -26.7
     - 5.7
     - 434.8
     - 9.5
     - 468.7
     - 56.5
   * - ``u_tile[1]/psum[2]``
     - ``u_tile[1]/u_residual.psum[2]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[0].sum_q[2]$_DFF_P_/D``
     - 28.2
     - 20.8
     - 7.4
     - 238.0
     - 461.3
     - -26.7
     - 5.8
     - 442.0
     - 12.3
     - 476.5
     - 44.0
     - 386.5
     - 461.3
     - -26.7
     - 5.8
     - 434.2
     - 12.8
     - 469.1
     - 56.5
   * - ``u_tile[5]/psum[81]``
     - ``u_tile[5]/u_residual.psum[81]$_SDFF_PN0_/QN``
     - ``u_spine_sum.g_column[1].g_slot[3].sum_q[9]$_DFF_P_/D``
     - 28.1
     - 21.2
     - 6.9
     - 238.0
     - 457.2
     - -26.7
     - 5.0
     - 438.0
     - 8.4
     - 471.6
     - 44.2
     - 384.0
     - 457.2
     - -26.7
     - 5.0
     - 430.8
     - 8.6
     - 464.7
     - 56.7
   * - ``u_tile[1]/psum[47]``
     - ``u_tile[1]/u_residual.psum[47]$_DFF_P_/QN``
     - ``u_spine_sum.g_column[1].g_slot[1].sum_q[24]$_DFF_P_/D``
     - 28.5
     - 21.5
     - 7.0
     - 238.0
     - 458.4
     - -26.7
     - 5.2
     - 443.4
     - 16.2
     - 473.4
     - 44.0
     - 384.9
     - 458.4
     - -26.7
     - 5.2
     - 435.7
     - 16.4
     - 466.3
     - 56.5

