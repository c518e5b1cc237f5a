Pin order
=========

This page is written by ``flow/top/pin_order.py`` from the routed DEF of ``xsp_top`` and is not edited by hand.

.. table:: North edge, facing the receiver front end

   =====  ==================  ================  =========  =====  ===============
   Edge   Order west to east  Pin               Direction  Layer  X position (um)
   =====  ==================  ================  =========  =====  ===============
   north  1                   ``smp_data[55]``  input      M5     384.972
   north  2                   ``smp_data[38]``  input      M5     385.068
   north  3                   ``smp_data[53]``  input      M5     385.164
   north  4                   ``smp_data[37]``  input      M5     385.260
   north  5                   ``smp_data[6]``   input      M5     385.932
   north  6                   ``smp_data[21]``  input      M5     386.028
   north  7                   ``smp_data[5]``   input      M5     386.124
   north  8                   ``smp_data[23]``  input      M5     386.220
   north  9                   ``smp_data[56]``  input      M5     386.508
   north  10                  ``smp_data[36]``  input      M5     387.468
   north  11                  ``smp_data[4]``   input      M5     387.564
   north  12                  ``smp_data[24]``  input      M5     387.660
   north  13                  ``smp_data[57]``  input      M5     388.428
   north  14                  ``smp_data[25]``  input      M5     389.004
   north  15                  ``smp_data[20]``  input      M5     389.100
   north  16                  ``smp_data[52]``  input      M5     389.196
   north  17                  ``smp_data[39]``  input      M5     389.964
   north  18                  ``smp_data[7]``   input      M5     390.060
   north  19                  ``smp_data[8]``   input      M5     390.444
   north  20                  ``smp_data[40]``  input      M5     390.540
   north  21                  ``smp_data[58]``  input      M5     391.404
   north  22                  ``smp_data[26]``  input      M5     391.500
   north  23                  ``smp_data[19]``  input      M5     391.788
   north  24                  ``smp_data[51]``  input      M5     391.980
   north  25                  ``smp_data[41]``  input      M5     392.172
   north  26                  ``smp_data[9]``   input      M5     392.268
   north  27                  ``smp_data[10]``  input      M5     393.132
   north  28                  ``smp_data[42]``  input      M5     393.228
   north  29                  ``smp_data[59]``  input      M5     393.516
   north  30                  ``smp_data[27]``  input      M5     393.612
   north  31                  ``smp_data[18]``  input      M5     394.092
   north  32                  ``smp_data[60]``  input      M5     394.284
   north  33                  ``smp_data[50]``  input      M5     394.380
   north  34                  ``smp_data[28]``  input      M5     394.476
   north  35                  ``smp_data[54]``  input      M5     395.436
   north  36                  ``smp_data[22]``  input      M5     395.628
   north  37                  ``smp_data[32]``  input      M5     395.724
   north  38                  ``smp_data[0]``   input      M5     396.012
   north  39                  ``smp_data[29]``  input      M5     396.204
   north  40                  ``smp_data[61]``  input      M5     396.300
   north  41                  ``smp_data[33]``  input      M5     396.780
   north  42                  ``smp_data[1]``   input      M5     397.068
   north  43                  ``smp_data[11]``  input      M5     397.164
   north  44                  ``smp_data[43]``  input      M5     397.452
   north  45                  ``smp_data[47]``  input      M5     397.836
   north  46                  ``smp_data[15]``  input      M5     398.124
   north  47                  ``smp_data[3]``   input      M5     398.220
   north  48                  ``smp_data[35]``  input      M5     398.604
   north  49                  ``smp_data[2]``   input      M5     398.892
   north  50                  ``smp_data[13]``  input      M5     398.988
   north  51                  ``smp_data[45]``  input      M5     399.372
   north  52                  ``smp_data[34]``  input      M5     399.468
   north  53                  ``smp_data[12]``  input      M5     400.332
   north  54                  ``smp_data[16]``  input      M5     400.524
   north  55                  ``smp_data[14]``  input      M5     400.620
   north  56                  ``smp_data[17]``  input      M5     400.716
   north  57                  ``smp_data[44]``  input      M5     400.812
   north  58                  ``smp_data[31]``  input      M5     401.388
   north  59                  ``smp_data[30]``  input      M5     401.580
   north  60                  ``smp_valid``     input      M5     401.868
   north  61                  ``smp_data[63]``  input      M5     401.964
   north  62                  ``smp_data[62]``  input      M5     402.060
   north  63                  ``smp_data[49]``  input      M5     402.156
   north  64                  ``smp_data[46]``  input      M5     402.252
   north  65                  ``smp_data[48]``  input      M5     402.348
   north  66                  ``clk_core``      input      M5     415.404
   =====  ==================  ================  =========  =====  ===============

.. table:: South edge, facing the control subsystem

   =====  ==================  =================  =========  =====  ===============
   Edge   Order west to east  Pin                Direction  Layer  X position (um)
   =====  ==================  =================  =========  =====  ===============
   south  1                   ``scan_in[0]``     input      M5     316.236
   south  2                   ``scan_in[1]``     input      M5     316.332
   south  3                   ``scan_out[0]``    output     M5     316.428
   south  4                   ``scan_out[1]``    output     M5     316.524
   south  5                   ``scan_in[2]``     input      M5     316.620
   south  6                   ``scan_out[2]``    output     M5     316.716
   south  7                   ``scan_in[3]``     input      M5     316.812
   south  8                   ``scan_out[3]``    output     M5     316.908
   south  9                   ``scan_in[4]``     input      M5     317.004
   south  10                  ``scan_in[5]``     input      M5     317.100
   south  11                  ``scan_out[5]``    output     M5     317.196
   south  12                  ``scan_out[4]``    output     M5     317.292
   south  13                  ``scan_in[6]``     input      M5     317.388
   south  14                  ``scan_in[7]``     input      M5     317.484
   south  15                  ``scan_in[16]``    input      M5     317.580
   south  16                  ``scan_out[7]``    output     M5     317.676
   south  17                  ``scan_out[6]``    output     M5     317.772
   south  18                  ``test_mode``      input      M5     401.292
   south  19                  ``scan_in[19]``    input      M5     403.980
   south  20                  ``pwr_req``        output     M5     405.036
   south  21                  ``reg_wdata[3]``   input      M5     405.132
   south  22                  ``reg_wdata[0]``   input      M5     405.228
   south  23                  ``reg_wdata[1]``   input      M5     405.324
   south  24                  ``reg_wdata[8]``   input      M5     405.420
   south  25                  ``reg_wdata[4]``   input      M5     405.516
   south  26                  ``reg_addr[2]``    input      M5     405.708
   south  27                  ``reg_wdata[2]``   input      M5     405.804
   south  28                  ``reg_addr[3]``    input      M5     405.900
   south  29                  ``reg_addr[8]``    input      M5     406.284
   south  30                  ``reg_addr[9]``    input      M5     406.476
   south  31                  ``reg_addr[11]``   input      M5     406.572
   south  32                  ``reg_addr[10]``   input      M5     406.764
   south  33                  ``reg_addr[7]``    input      M5     406.956
   south  34                  ``reg_addr[6]``    input      M5     407.052
   south  35                  ``reg_addr[5]``    input      M5     407.244
   south  36                  ``reg_addr[4]``    input      M5     407.340
   south  37                  ``reg_addr[0]``    input      M5     407.628
   south  38                  ``reg_addr[1]``    input      M5     407.724
   south  39                  ``rst_core_n``     input      M5     407.820
   south  40                  ``reg_addr[13]``   input      M5     408.012
   south  41                  ``reg_addr[14]``   input      M5     408.204
   south  42                  ``rst_reg_n``      input      M5     408.300
   south  43                  ``reg_addr[15]``   input      M5     408.396
   south  44                  ``reg_addr[12]``   input      M5     408.492
   south  45                  ``reg_wdata[5]``   input      M5     408.588
   south  46                  ``reg_we``         input      M5     409.068
   south  47                  ``reg_wdata[6]``   input      M5     409.164
   south  48                  ``reg_wdata[7]``   input      M5     409.260
   south  49                  ``reg_wdata[10]``  input      M5     409.932
   south  50                  ``reg_ack``        output     M5     410.028
   south  51                  ``reg_req``        input      M5     410.124
   south  52                  ``scan_en``        input      M5     410.220
   south  53                  ``reg_wdata[29]``  input      M5     410.316
   south  54                  ``reg_wdata[30]``  input      M5     410.412
   south  55                  ``reg_wdata[9]``   input      M5     410.508
   south  56                  ``reg_wdata[31]``  input      M5     410.604
   south  57                  ``reg_rdata[8]``   output     M5     410.700
   south  58                  ``reg_wdata[13]``  input      M5     410.796
   south  59                  ``reg_rdata[7]``   output     M5     410.892
   south  60                  ``reg_wdata[16]``  input      M5     410.988
   south  61                  ``reg_rdata[2]``   output     M5     411.084
   south  62                  ``reg_rdata[4]``   output     M5     411.180
   south  63                  ``reg_wdata[12]``  input      M5     411.276
   south  64                  ``reg_wdata[15]``  input      M5     411.372
   south  65                  ``reg_wdata[22]``  input      M5     411.468
   south  66                  ``reg_wdata[14]``  input      M5     411.564
   south  67                  ``reg_wdata[23]``  input      M5     411.660
   south  68                  ``reg_rdata[6]``   output     M5     411.756
   south  69                  ``reg_rdata[5]``   output     M5     411.852
   south  70                  ``reg_wdata[11]``  input      M5     411.948
   south  71                  ``reg_wdata[27]``  input      M5     412.044
   south  72                  ``reg_rdata[1]``   output     M5     412.140
   south  73                  ``reg_rdata[3]``   output     M5     412.236
   south  74                  ``reg_wdata[24]``  input      M5     412.332
   south  75                  ``reg_wdata[28]``  input      M5     412.428
   south  76                  ``reg_wdata[18]``  input      M5     412.524
   south  77                  ``reg_wdata[20]``  input      M5     412.620
   south  78                  ``reg_wdata[17]``  input      M5     412.716
   south  79                  ``reg_wdata[26]``  input      M5     412.812
   south  80                  ``reg_wdata[19]``  input      M5     412.908
   south  81                  ``reg_wdata[21]``  input      M5     413.004
   south  82                  ``reg_wdata[25]``  input      M5     413.100
   south  83                  ``reg_rdata[0]``   output     M5     413.196
   south  84                  ``reg_rdata[9]``   output     M5     413.292
   south  85                  ``reg_rdata[14]``  output     M5     413.388
   south  86                  ``reg_rdata[13]``  output     M5     413.484
   south  87                  ``reg_rdata[11]``  output     M5     413.580
   south  88                  ``reg_rdata[29]``  output     M5     413.676
   south  89                  ``reg_rdata[10]``  output     M5     413.772
   south  90                  ``reg_rdata[12]``  output     M5     413.964
   south  91                  ``pwr_ack``        input      M5     414.060
   south  92                  ``scan_out[16]``   output     M5     414.156
   south  93                  ``scan_out[17]``   output     M5     414.348
   south  94                  ``scan_out[18]``   output     M5     414.444
   south  95                  ``scan_out[19]``   output     M5     414.540
   south  96                  ``reg_rdata[31]``  output     M5     414.636
   south  97                  ``reg_rdata[15]``  output     M5     414.732
   south  98                  ``reg_rdata[16]``  output     M5     415.116
   south  99                  ``reg_rdata[22]``  output     M5     415.212
   south  100                 ``scan_in[17]``    input      M5     415.308
   south  101                 ``clk_reg``        input      M5     415.404
   south  102                 ``reg_rdata[20]``  output     M5     415.500
   south  103                 ``reg_rdata[27]``  output     M5     415.596
   south  104                 ``reg_rdata[28]``  output     M5     415.692
   south  105                 ``reg_rdata[30]``  output     M5     415.884
   south  106                 ``reg_rdata[17]``  output     M5     415.980
   south  107                 ``reg_rdata[21]``  output     M5     416.940
   south  108                 ``reg_rdata[18]``  output     M5     417.036
   south  109                 ``reg_rdata[25]``  output     M5     417.132
   south  110                 ``reg_rdata[24]``  output     M5     417.228
   south  111                 ``reg_rdata[23]``  output     M5     417.324
   south  112                 ``reg_rdata[26]``  output     M5     417.420
   south  113                 ``reg_rdata[19]``  output     M5     417.516
   south  114                 ``scan_in[18]``    input      M5     457.260
   south  115                 ``scan_out[11]``   output     M5     510.924
   south  116                 ``scan_out[10]``   output     M5     511.020
   south  117                 ``scan_in[11]``    input      M5     511.116
   south  118                 ``scan_in[10]``    input      M5     511.212
   south  119                 ``scan_out[8]``    output     M5     511.308
   south  120                 ``scan_out[9]``    output     M5     511.404
   south  121                 ``scan_in[9]``     input      M5     511.500
   south  122                 ``scan_in[8]``     input      M5     511.596
   south  123                 ``scan_in[15]``    input      M5     511.692
   south  124                 ``scan_out[15]``   output     M5     511.788
   south  125                 ``scan_in[14]``    input      M5     511.884
   south  126                 ``scan_out[14]``   output     M5     511.980
   south  127                 ``scan_out[13]``   output     M5     512.076
   south  128                 ``scan_out[12]``   output     M5     512.172
   south  129                 ``scan_in[13]``    input      M5     512.268
   south  130                 ``scan_in[12]``    input      M5     512.364
   =====  ==================  =================  =========  =====  ===============
