Pin order of xsp_duo
====================

This page is written by ``flow/top/pin_order.py`` from the routed DEF of ``xsp_duo`` and is not edited by hand.

.. table:: North edge, facing the receiver front end

   =====  ==================  ================  =========  =====  ===============
   Edge   Order west to east  Pin               Direction  Layer  X position (um)
   =====  ==================  ================  =========  =====  ===============
   north  1                   ``smp_data[55]``  input      M5     205.692
   north  2                   ``smp_data[38]``  input      M5     205.788
   north  3                   ``smp_data[53]``  input      M5     205.884
   north  4                   ``smp_data[37]``  input      M5     205.980
   north  5                   ``smp_data[6]``   input      M5     206.652
   north  6                   ``smp_data[21]``  input      M5     206.748
   north  7                   ``smp_data[5]``   input      M5     206.844
   north  8                   ``smp_data[23]``  input      M5     206.940
   north  9                   ``smp_data[56]``  input      M5     207.228
   north  10                  ``smp_data[36]``  input      M5     208.188
   north  11                  ``smp_data[4]``   input      M5     208.284
   north  12                  ``smp_data[24]``  input      M5     208.380
   north  13                  ``smp_data[57]``  input      M5     209.148
   north  14                  ``smp_data[25]``  input      M5     209.724
   north  15                  ``smp_data[20]``  input      M5     209.820
   north  16                  ``smp_data[52]``  input      M5     209.916
   north  17                  ``smp_data[39]``  input      M5     210.684
   north  18                  ``smp_data[7]``   input      M5     210.780
   north  19                  ``smp_data[8]``   input      M5     211.164
   north  20                  ``smp_data[40]``  input      M5     211.260
   north  21                  ``smp_data[58]``  input      M5     212.124
   north  22                  ``smp_data[26]``  input      M5     212.220
   north  23                  ``smp_data[19]``  input      M5     212.508
   north  24                  ``smp_data[51]``  input      M5     212.700
   north  25                  ``smp_data[41]``  input      M5     212.892
   north  26                  ``smp_data[9]``   input      M5     212.988
   north  27                  ``smp_data[10]``  input      M5     213.852
   north  28                  ``smp_data[42]``  input      M5     213.948
   north  29                  ``smp_data[59]``  input      M5     214.236
   north  30                  ``smp_data[27]``  input      M5     214.332
   north  31                  ``smp_data[18]``  input      M5     214.812
   north  32                  ``smp_data[60]``  input      M5     215.004
   north  33                  ``smp_data[50]``  input      M5     215.100
   north  34                  ``smp_data[28]``  input      M5     215.196
   north  35                  ``smp_data[54]``  input      M5     216.156
   north  36                  ``smp_data[22]``  input      M5     216.348
   north  37                  ``smp_data[32]``  input      M5     216.444
   north  38                  ``smp_data[0]``   input      M5     216.732
   north  39                  ``smp_data[29]``  input      M5     216.924
   north  40                  ``smp_data[61]``  input      M5     217.020
   north  41                  ``smp_data[33]``  input      M5     217.500
   north  42                  ``smp_data[1]``   input      M5     217.788
   north  43                  ``smp_data[11]``  input      M5     217.884
   north  44                  ``smp_data[43]``  input      M5     218.172
   north  45                  ``smp_data[47]``  input      M5     218.556
   north  46                  ``smp_data[15]``  input      M5     218.844
   north  47                  ``smp_data[3]``   input      M5     218.940
   north  48                  ``smp_data[35]``  input      M5     219.324
   north  49                  ``smp_data[2]``   input      M5     219.612
   north  50                  ``smp_data[13]``  input      M5     219.708
   north  51                  ``smp_data[45]``  input      M5     220.092
   north  52                  ``smp_data[34]``  input      M5     220.188
   north  53                  ``smp_data[12]``  input      M5     221.052
   north  54                  ``smp_data[16]``  input      M5     221.244
   north  55                  ``smp_data[14]``  input      M5     221.340
   north  56                  ``smp_data[17]``  input      M5     221.436
   north  57                  ``smp_data[44]``  input      M5     221.532
   north  58                  ``smp_data[31]``  input      M5     222.108
   north  59                  ``smp_data[30]``  input      M5     222.300
   north  60                  ``smp_valid``     input      M5     222.588
   north  61                  ``smp_data[63]``  input      M5     222.684
   north  62                  ``smp_data[62]``  input      M5     222.780
   north  63                  ``smp_data[49]``  input      M5     222.876
   north  64                  ``smp_data[46]``  input      M5     222.972
   north  65                  ``smp_data[48]``  input      M5     223.068
   north  66                  ``clk_core``      input      M5     236.124
   =====  ==================  ================  =========  =====  ===============

.. table:: South edge, facing the control subsystem

   =====  ==================  =================  =========  =====  ===============
   Edge   Order west to east  Pin                Direction  Layer  X position (um)
   =====  ==================  =================  =========  =====  ===============
   south  1                   ``scan_in[0]``     input      M5     159.324
   south  2                   ``scan_in[1]``     input      M5     159.420
   south  3                   ``scan_out[1]``    output     M5     159.516
   south  4                   ``scan_out[0]``    output     M5     159.612
   south  5                   ``scan_in[2]``     input      M5     159.708
   south  6                   ``scan_in[3]``     input      M5     159.804
   south  7                   ``scan_in[8]``     input      M5     159.900
   south  8                   ``scan_out[3]``    output     M5     159.996
   south  9                   ``scan_out[2]``    output     M5     160.092
   south  10                  ``test_mode``      input      M5     222.012
   south  11                  ``scan_in[11]``    input      M5     224.700
   south  12                  ``pwr_req``        output     M5     225.756
   south  13                  ``reg_wdata[3]``   input      M5     225.852
   south  14                  ``reg_wdata[0]``   input      M5     225.948
   south  15                  ``reg_wdata[1]``   input      M5     226.044
   south  16                  ``reg_wdata[8]``   input      M5     226.140
   south  17                  ``reg_wdata[4]``   input      M5     226.236
   south  18                  ``reg_addr[2]``    input      M5     226.428
   south  19                  ``reg_wdata[2]``   input      M5     226.524
   south  20                  ``reg_addr[3]``    input      M5     226.620
   south  21                  ``reg_addr[8]``    input      M5     227.004
   south  22                  ``reg_addr[9]``    input      M5     227.196
   south  23                  ``reg_addr[11]``   input      M5     227.292
   south  24                  ``reg_addr[10]``   input      M5     227.484
   south  25                  ``reg_addr[7]``    input      M5     227.676
   south  26                  ``reg_addr[6]``    input      M5     227.772
   south  27                  ``reg_addr[5]``    input      M5     227.964
   south  28                  ``reg_addr[4]``    input      M5     228.060
   south  29                  ``reg_addr[0]``    input      M5     228.348
   south  30                  ``reg_addr[1]``    input      M5     228.444
   south  31                  ``rst_core_n``     input      M5     228.540
   south  32                  ``reg_addr[13]``   input      M5     228.732
   south  33                  ``reg_addr[14]``   input      M5     228.924
   south  34                  ``rst_reg_n``      input      M5     229.020
   south  35                  ``reg_addr[15]``   input      M5     229.116
   south  36                  ``reg_addr[12]``   input      M5     229.212
   south  37                  ``reg_wdata[5]``   input      M5     229.308
   south  38                  ``reg_we``         input      M5     229.788
   south  39                  ``reg_wdata[6]``   input      M5     229.884
   south  40                  ``reg_wdata[7]``   input      M5     229.980
   south  41                  ``reg_wdata[10]``  input      M5     230.652
   south  42                  ``reg_ack``        output     M5     230.748
   south  43                  ``reg_req``        input      M5     230.844
   south  44                  ``scan_en``        input      M5     230.940
   south  45                  ``reg_wdata[29]``  input      M5     231.036
   south  46                  ``reg_wdata[30]``  input      M5     231.132
   south  47                  ``reg_wdata[9]``   input      M5     231.228
   south  48                  ``reg_wdata[31]``  input      M5     231.324
   south  49                  ``reg_rdata[8]``   output     M5     231.420
   south  50                  ``reg_wdata[13]``  input      M5     231.516
   south  51                  ``reg_rdata[7]``   output     M5     231.612
   south  52                  ``reg_wdata[16]``  input      M5     231.708
   south  53                  ``reg_rdata[2]``   output     M5     231.804
   south  54                  ``reg_rdata[4]``   output     M5     231.900
   south  55                  ``reg_wdata[12]``  input      M5     231.996
   south  56                  ``reg_wdata[15]``  input      M5     232.092
   south  57                  ``reg_wdata[22]``  input      M5     232.188
   south  58                  ``reg_wdata[14]``  input      M5     232.284
   south  59                  ``reg_wdata[23]``  input      M5     232.380
   south  60                  ``reg_rdata[6]``   output     M5     232.476
   south  61                  ``reg_rdata[5]``   output     M5     232.572
   south  62                  ``reg_wdata[11]``  input      M5     232.668
   south  63                  ``reg_wdata[27]``  input      M5     232.764
   south  64                  ``reg_rdata[1]``   output     M5     232.860
   south  65                  ``reg_rdata[3]``   output     M5     232.956
   south  66                  ``reg_wdata[24]``  input      M5     233.052
   south  67                  ``reg_wdata[28]``  input      M5     233.148
   south  68                  ``reg_wdata[18]``  input      M5     233.244
   south  69                  ``reg_wdata[20]``  input      M5     233.340
   south  70                  ``reg_wdata[17]``  input      M5     233.436
   south  71                  ``reg_wdata[26]``  input      M5     233.532
   south  72                  ``reg_wdata[19]``  input      M5     233.628
   south  73                  ``reg_wdata[21]``  input      M5     233.724
   south  74                  ``reg_wdata[25]``  input      M5     233.820
   south  75                  ``reg_rdata[0]``   output     M5     233.916
   south  76                  ``reg_rdata[9]``   output     M5     234.012
   south  77                  ``reg_rdata[14]``  output     M5     234.108
   south  78                  ``reg_rdata[13]``  output     M5     234.204
   south  79                  ``reg_rdata[11]``  output     M5     234.300
   south  80                  ``reg_rdata[29]``  output     M5     234.396
   south  81                  ``reg_rdata[10]``  output     M5     234.492
   south  82                  ``reg_rdata[12]``  output     M5     234.684
   south  83                  ``pwr_ack``        input      M5     234.780
   south  84                  ``scan_out[8]``    output     M5     234.876
   south  85                  ``scan_out[9]``    output     M5     235.068
   south  86                  ``scan_out[10]``   output     M5     235.164
   south  87                  ``scan_out[11]``   output     M5     235.260
   south  88                  ``reg_rdata[31]``  output     M5     235.356
   south  89                  ``reg_rdata[15]``  output     M5     235.452
   south  90                  ``reg_rdata[16]``  output     M5     235.836
   south  91                  ``reg_rdata[22]``  output     M5     235.932
   south  92                  ``scan_in[9]``     input      M5     236.028
   south  93                  ``clk_reg``        input      M5     236.124
   south  94                  ``reg_rdata[20]``  output     M5     236.220
   south  95                  ``reg_rdata[27]``  output     M5     236.316
   south  96                  ``reg_rdata[28]``  output     M5     236.412
   south  97                  ``reg_rdata[30]``  output     M5     236.604
   south  98                  ``reg_rdata[17]``  output     M5     236.700
   south  99                  ``reg_rdata[21]``  output     M5     237.660
   south  100                 ``reg_rdata[18]``  output     M5     237.756
   south  101                 ``reg_rdata[25]``  output     M5     237.852
   south  102                 ``reg_rdata[24]``  output     M5     237.948
   south  103                 ``reg_rdata[23]``  output     M5     238.044
   south  104                 ``reg_rdata[26]``  output     M5     238.140
   south  105                 ``reg_rdata[19]``  output     M5     238.236
   south  106                 ``scan_in[10]``    input      M5     277.980
   south  107                 ``scan_out[7]``    output     M5     310.044
   south  108                 ``scan_out[6]``    output     M5     310.140
   south  109                 ``scan_in[7]``     input      M5     310.236
   south  110                 ``scan_in[6]``     input      M5     310.332
   south  111                 ``scan_out[4]``    output     M5     310.428
   south  112                 ``scan_out[5]``    output     M5     310.524
   south  113                 ``scan_in[5]``     input      M5     310.620
   south  114                 ``scan_in[4]``     input      M5     310.716
   =====  ==================  =================  =========  =====  ===============
