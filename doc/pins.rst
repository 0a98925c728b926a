Pin order
=========

These are the pins of ``mcs_top``, whose die is 313.362 x 157.680 um. A position is the
centre of a pin in um from the die's south-west corner: its y on the west and east edges and its x
on the north and south edges. Each edge is listed from its lower end.

The table is generated from the top's database by ``make pins``, which runs
``flow/lib/pin_table.tcl``, and ``make check-pins`` compares it with the database. It changes
only with the floorplan and is not edited by hand.

Signal pins
-----------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - 66
   * - north
     - 33
   * - east
     - 49
   * - south
     - 24

==============  =========  =====  =====  ========
pin             direction  edge   layer  position
==============  =========  =====  =====  ========
west_data[0]    in         west   M6     75.664
west_data[1]    in         west   M6     75.792
west_data[2]    in         west   M6     75.920
west_data[3]    in         west   M6     76.048
west_data[4]    in         west   M6     76.176
west_data[5]    in         west   M6     76.304
west_data[6]    in         west   M6     76.432
west_data[7]    in         west   M6     76.560
west_data[8]    in         west   M6     76.688
west_data[9]    in         west   M6     76.816
west_data[10]   in         west   M6     76.944
west_data[11]   in         west   M6     77.072
west_data[12]   in         west   M6     77.200
west_data[13]   in         west   M6     77.328
west_data[14]   in         west   M6     77.456
west_data[15]   in         west   M6     77.584
west_data[16]   in         west   M6     77.712
west_data[17]   in         west   M6     77.840
west_data[18]   in         west   M6     77.968
west_data[19]   in         west   M6     78.096
west_data[20]   in         west   M6     78.224
west_data[21]   in         west   M6     78.352
west_data[22]   in         west   M6     78.480
west_data[23]   in         west   M6     78.608
west_data[24]   in         west   M6     78.736
west_data[25]   in         west   M6     78.864
west_data[26]   in         west   M6     78.992
west_data[27]   in         west   M6     79.120
west_data[28]   in         west   M6     79.248
west_data[29]   in         west   M6     79.376
west_data[30]   in         west   M6     79.504
west_data[31]   in         west   M6     79.632
west_data[32]   in         west   M6     79.760
west_data[33]   in         west   M6     79.888
west_data[34]   in         west   M6     80.016
west_data[35]   in         west   M6     80.144
west_data[36]   in         west   M6     80.272
west_data[37]   in         west   M6     80.400
west_data[38]   in         west   M6     80.528
west_data[39]   in         west   M6     80.656
west_data[40]   in         west   M6     80.784
west_data[41]   in         west   M6     80.912
west_data[42]   in         west   M6     81.040
west_data[43]   in         west   M6     81.168
west_data[44]   in         west   M6     81.296
west_data[45]   in         west   M6     81.424
west_data[46]   in         west   M6     81.552
west_data[47]   in         west   M6     81.680
west_data[48]   in         west   M6     81.808
west_data[49]   in         west   M6     81.936
west_data[50]   in         west   M6     82.064
west_data[51]   in         west   M6     82.192
west_data[52]   in         west   M6     82.320
west_data[53]   in         west   M6     82.448
west_data[54]   in         west   M6     82.576
west_data[55]   in         west   M6     82.704
west_data[56]   in         west   M6     82.832
west_data[57]   in         west   M6     82.960
west_data[58]   in         west   M6     83.088
west_data[59]   in         west   M6     83.216
west_data[60]   in         west   M6     83.344
west_data[61]   in         west   M6     83.472
west_data[62]   in         west   M6     83.600
west_data[63]   in         west   M6     83.728
west_ready      out        west   M6     83.856
west_valid      in         west   M6     83.984
north_data[0]   in         north  M5     155.388
north_data[1]   in         north  M5     155.532
north_data[2]   in         north  M5     155.676
north_data[3]   in         north  M5     155.820
north_data[4]   in         north  M5     155.964
north_data[5]   in         north  M5     156.108
north_data[6]   in         north  M5     156.252
north_data[7]   in         north  M5     156.396
north_data[8]   in         north  M5     156.540
north_data[9]   in         north  M5     156.684
north_data[10]  in         north  M5     156.828
north_data[11]  in         north  M5     156.972
north_data[12]  in         north  M5     157.116
north_data[13]  in         north  M5     157.260
north_data[14]  in         north  M5     157.404
north_data[15]  in         north  M5     157.548
north_data[16]  in         north  M5     157.692
north_data[17]  in         north  M5     157.836
north_data[18]  in         north  M5     157.980
north_data[19]  in         north  M5     158.124
north_data[20]  in         north  M5     158.268
north_data[21]  in         north  M5     158.412
north_data[22]  in         north  M5     158.556
north_data[23]  in         north  M5     158.700
north_data[24]  in         north  M5     158.844
north_data[25]  in         north  M5     158.988
north_data[26]  in         north  M5     159.132
north_data[27]  in         north  M5     159.276
north_data[28]  in         north  M5     159.420
north_data[29]  in         north  M5     159.564
north_data[30]  in         north  M5     159.708
north_data[31]  in         north  M5     159.852
north_valid     in         north  M5     159.996
east_data[0]    out        east   M6     75.536
east_data[1]    out        east   M6     75.664
east_data[2]    out        east   M6     75.792
east_data[3]    out        east   M6     75.920
east_data[4]    out        east   M6     76.048
east_data[5]    out        east   M6     76.176
east_data[6]    out        east   M6     76.304
east_data[7]    out        east   M6     76.432
east_data[8]    out        east   M6     76.560
east_data[9]    out        east   M6     76.688
east_data[10]   out        east   M6     76.816
east_data[11]   out        east   M6     76.944
east_data[12]   out        east   M6     77.072
east_data[13]   out        east   M6     77.200
east_data[14]   out        east   M6     77.328
east_data[15]   out        east   M6     77.456
east_data[16]   out        east   M6     77.584
east_data[17]   out        east   M6     77.712
east_data[18]   out        east   M6     77.840
east_data[19]   out        east   M6     77.968
east_data[20]   out        east   M6     78.096
east_data[21]   out        east   M6     78.224
east_data[22]   out        east   M6     78.352
east_data[23]   out        east   M6     78.480
east_data[24]   out        east   M6     78.608
east_data[25]   out        east   M6     78.736
east_data[26]   out        east   M6     78.864
east_data[27]   out        east   M6     78.992
east_data[28]   out        east   M6     79.120
east_data[29]   out        east   M6     79.248
east_data[30]   out        east   M6     79.376
east_data[31]   out        east   M6     79.504
east_data[32]   out        east   M6     79.632
east_data[33]   out        east   M6     79.760
east_data[34]   out        east   M6     79.888
east_data[35]   out        east   M6     80.016
east_data[36]   out        east   M6     80.144
east_data[37]   out        east   M6     80.272
east_data[38]   out        east   M6     80.400
east_data[39]   out        east   M6     80.528
east_data[40]   out        east   M6     80.656
east_data[41]   out        east   M6     80.784
east_data[42]   out        east   M6     80.912
east_data[43]   out        east   M6     81.040
east_data[44]   out        east   M6     81.168
east_data[45]   out        east   M6     81.296
east_data[46]   out        east   M6     81.424
east_data[47]   out        east   M6     81.552
east_valid      out        east   M6     81.680
core_clk        in         south  M5     155.244
core_rst_n      in         south  M5     155.388
fab_clk         in         south  M5     155.532
fab_rst_n       in         south  M5     155.676
scan_en         in         south  M5     155.820
scan_in[0]      in         south  M5     155.964
scan_in[1]      in         south  M5     156.108
scan_in[2]      in         south  M5     156.252
scan_in[3]      in         south  M5     156.396
scan_in[4]      in         south  M5     156.540
scan_in[5]      in         south  M5     156.684
scan_in[6]      in         south  M5     156.828
scan_in[7]      in         south  M5     156.972
scan_in[8]      in         south  M5     157.116
scan_mode       in         south  M5     157.260
scan_out[0]     out        south  M5     157.404
scan_out[1]     out        south  M5     157.548
scan_out[2]     out        south  M5     157.692
scan_out[3]     out        south  M5     157.836
scan_out[4]     out        south  M5     157.980
scan_out[5]     out        south  M5     158.124
scan_out[6]     out        south  M5     158.268
scan_out[7]     out        south  M5     158.412
scan_out[8]     out        south  M5     158.556
==============  =========  =====  =====  ========

Supply pins
-----------

===  =====  =======  =======  =======  =======
net  layer  west x   east x   south y  north y
===  =====  =======  =======  =======  =======
VSS  M7     2.808    3.352    1.071    156.609
VDD  M7     3.896    4.440    1.071    156.609
VSS  M7     13.608   14.152   1.071    156.609
VDD  M7     14.696   15.240   1.071    156.609
VSS  M7     24.408   24.952   1.071    156.609
VDD  M7     25.496   26.040   1.071    156.609
VSS  M7     35.208   35.752   1.071    156.609
VDD  M7     36.296   36.840   1.071    156.609
VSS  M7     46.008   46.552   1.071    156.609
VDD  M7     47.096   47.640   1.071    156.609
VSS  M7     56.808   57.352   1.071    156.609
VDD  M7     57.896   58.440   1.071    156.609
VSS  M7     67.608   68.152   1.071    156.609
VDD  M7     68.696   69.240   1.071    156.609
VSS  M7     78.408   78.952   1.071    156.609
VDD  M7     79.496   80.040   1.071    156.609
VSS  M7     89.208   89.752   1.071    156.609
VDD  M7     90.296   90.840   1.071    156.609
VSS  M7     100.008  100.552  1.071    156.609
VDD  M7     101.096  101.640  1.071    156.609
VSS  M7     110.808  111.352  1.071    156.609
VDD  M7     111.896  112.440  1.071    156.609
VSS  M7     121.608  122.152  1.071    156.609
VDD  M7     122.696  123.240  1.071    156.609
VSS  M7     132.408  132.952  1.071    156.609
VDD  M7     133.496  134.040  1.071    156.609
VSS  M7     143.208  143.752  1.071    156.609
VDD  M7     144.296  144.840  1.071    156.609
VSS  M7     154.008  154.552  1.071    156.609
VDD  M7     155.096  155.640  1.071    156.609
VSS  M7     164.808  165.352  1.071    156.609
VDD  M7     165.896  166.440  1.071    156.609
VSS  M7     175.608  176.152  1.071    156.609
VDD  M7     176.696  177.240  1.071    156.609
VSS  M7     186.408  186.952  1.071    156.609
VDD  M7     187.496  188.040  1.071    156.609
VSS  M7     197.208  197.752  1.071    156.609
VDD  M7     198.296  198.840  1.071    156.609
VSS  M7     208.008  208.552  1.071    156.609
VDD  M7     209.096  209.640  1.071    156.609
VSS  M7     218.808  219.352  1.071    156.609
VDD  M7     219.896  220.440  1.071    156.609
VSS  M7     229.608  230.152  1.071    156.609
VDD  M7     230.696  231.240  1.071    156.609
VSS  M7     240.408  240.952  1.071    156.609
VDD  M7     241.496  242.040  1.071    156.609
VSS  M7     251.208  251.752  1.071    156.609
VDD  M7     252.296  252.840  1.071    156.609
VSS  M7     262.008  262.552  1.071    156.609
VDD  M7     263.096  263.640  1.071    156.609
VSS  M7     272.808  273.352  1.071    156.609
VDD  M7     273.896  274.440  1.071    156.609
VSS  M7     283.608  284.152  1.071    156.609
VDD  M7     284.696  285.240  1.071    156.609
VSS  M7     294.408  294.952  1.071    156.609
VDD  M7     295.496  296.040  1.071    156.609
VSS  M7     305.208  305.752  1.071    156.609
VDD  M7     306.296  306.840  1.071    156.609
===  =====  =======  =======  =======  =======
