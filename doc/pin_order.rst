======================
Grid memory pin order
======================

This table gives every signal pin of ``grid_memory`` as it stands in the final layout. It
was written by ``scripts/pin_order.tcl`` from ``build/grid_memory/6_final.odb`` at commit ``dd6ce1c``.
The same rows are in ``doc/pin_order.csv``. You run ``make pin-order`` to write both again
from a new layout.

Each pin has its interface, its direction, the die edge it stands on, its layer and its
centre in µm from the die's south-west corner. The order counts from 1 along each edge, from
west to east on the south and north edges and from south to north on the west and east
edges. The supplies ``VDD`` and ``VSS`` are not listed. You reach them on the M8 and M9
straps over the whole die, which the abstract gives as their pins.

Pins by edge
============

========= ===== ==== ===== ====
interface south east north west
========= ===== ==== ===== ====
grid_in   0     0    0     130
grid_out  0     130  0     0
ahb       94    0    0     0
clock     2     0    0     0
reset     2     0    0     0
scan      36    96   60    96
test      2     0    0     0
========= ===== ==== ===== ====

Pins
====

====================== ========= ========= ===== ===== ===== ======= =======
pin                    interface direction edge  order layer x (µm)  y (µm)
====================== ========= ========= ===== ===== ===== ======= =======
``scan_in[0]``         scan      input     south 1     M5    144.924 0.042
``scan_in[10]``        scan      input     south 2     M5    145.020 0.042
``scan_in[11]``        scan      input     south 3     M5    145.116 0.042
``scan_in[12]``        scan      input     south 4     M5    145.212 0.042
``scan_in[13]``        scan      input     south 5     M5    145.308 0.042
``scan_in[14]``        scan      input     south 6     M5    145.404 0.042
``scan_in[15]``        scan      input     south 7     M5    145.500 0.042
``scan_in[16]``        scan      input     south 8     M5    145.596 0.042
``scan_in[17]``        scan      input     south 9     M5    145.692 0.042
``scan_in[1]``         scan      input     south 10    M5    145.788 0.042
``scan_in[2]``         scan      input     south 11    M5    145.884 0.042
``scan_in[3]``         scan      input     south 12    M5    145.980 0.042
``scan_in[4]``         scan      input     south 13    M5    146.076 0.042
``scan_in[5]``         scan      input     south 14    M5    146.172 0.042
``scan_in[6]``         scan      input     south 15    M5    146.268 0.042
``scan_in[7]``         scan      input     south 16    M5    146.364 0.042
``scan_in[8]``         scan      input     south 17    M5    146.460 0.042
``scan_in[9]``         scan      input     south 18    M5    146.556 0.042
``ahb_haddr[0]``       ahb       input     south 19    M5    162.972 0.042
``ahb_haddr[1]``       ahb       input     south 20    M5    163.068 0.042
``ahb_hburst[0]``      ahb       input     south 21    M5    163.164 0.042
``ahb_hburst[1]``      ahb       input     south 22    M5    163.260 0.042
``ahb_hburst[2]``      ahb       input     south 23    M5    163.356 0.042
``ahb_hmastlock``      ahb       input     south 24    M5    163.452 0.042
``ahb_hprot[0]``       ahb       input     south 25    M5    163.548 0.042
``ahb_hprot[1]``       ahb       input     south 26    M5    163.644 0.042
``ahb_hprot[2]``       ahb       input     south 27    M5    163.740 0.042
``ahb_hprot[3]``       ahb       input     south 28    M5    163.836 0.042
``ahb_htrans[0]``      ahb       input     south 29    M5    163.932 0.042
``core_clk``           clock     input     south 30    M5    164.028 0.042
``scan_enable``        test      input     south 31    M5    164.124 0.042
``test_mode``          test      input     south 32    M5    164.220 0.042
``ahb_hwdata[9]``      ahb       input     south 33    M7    169.488 0.034
``ahb_hwdata[5]``      ahb       input     south 34    M7    169.616 0.034
``ahb_hwdata[4]``      ahb       input     south 35    M7    169.744 0.034
``ahb_hwdata[29]``     ahb       input     south 36    M7    169.872 0.034
``ahb_hwdata[23]``     ahb       input     south 37    M7    170.000 0.034
``fabric_clk``         clock     input     south 38    M7    170.128 0.034
``core_rst_n``         reset     input     south 39    M7    170.256 0.034
``ahb_hwdata[10]``     ahb       input     south 40    M7    170.384 0.034
``ahb_hsize[2]``       ahb       input     south 41    M7    170.512 0.034
``ahb_hwdata[21]``     ahb       input     south 42    M7    170.640 0.034
``ahb_hwdata[26]``     ahb       input     south 43    M7    170.768 0.034
``ahb_hresetn``        reset     input     south 44    M7    170.896 0.034
``ahb_hrdata[9]``      ahb       output    south 45    M7    171.024 0.034
``ahb_hwdata[16]``     ahb       input     south 46    M7    171.152 0.034
``ahb_hwdata[30]``     ahb       input     south 47    M7    171.280 0.034
``ahb_hrdata[5]``      ahb       output    south 48    M7    171.408 0.034
``ahb_hwdata[2]``      ahb       input     south 49    M7    171.536 0.034
``ahb_hwdata[3]``      ahb       input     south 50    M7    171.664 0.034
``ahb_hready``         ahb       input     south 51    M7    171.792 0.034
``ahb_hwdata[12]``     ahb       input     south 52    M7    171.920 0.034
``ahb_hwdata[25]``     ahb       input     south 53    M7    172.048 0.034
``ahb_hrdata[27]``     ahb       output    south 54    M7    172.176 0.034
``ahb_hsel``           ahb       input     south 55    M7    172.304 0.034
``ahb_hwdata[19]``     ahb       input     south 56    M7    172.432 0.034
``ahb_hrdata[6]``      ahb       output    south 57    M7    172.560 0.034
``ahb_hrdata[22]``     ahb       output    south 58    M7    172.688 0.034
``ahb_hsize[1]``       ahb       input     south 59    M7    172.816 0.034
``ahb_hrdata[1]``      ahb       output    south 60    M7    172.944 0.034
``ahb_hrdata[19]``     ahb       output    south 61    M7    173.072 0.034
``ahb_hrdata[4]``      ahb       output    south 62    M7    173.200 0.034
``ahb_htrans[1]``      ahb       input     south 63    M7    173.328 0.034
``ahb_hwdata[27]``     ahb       input     south 64    M7    173.456 0.034
``ahb_hrdata[13]``     ahb       output    south 65    M7    173.584 0.034
``ahb_hrdata[12]``     ahb       output    south 66    M7    173.712 0.034
``ahb_hwdata[11]``     ahb       input     south 67    M7    173.840 0.034
``ahb_hrdata[0]``      ahb       output    south 68    M7    173.968 0.034
``ahb_hrdata[28]``     ahb       output    south 69    M7    174.096 0.034
``scan_out[5]``        scan      output    south 70    M5    174.108 0.042
``scan_out[2]``        scan      output    south 71    M5    174.204 0.042
``ahb_haddr[8]``       ahb       input     south 72    M7    174.224 0.034
``scan_out[1]``        scan      output    south 73    M5    174.300 0.042
``ahb_haddr[6]``       ahb       input     south 74    M7    174.352 0.034
``scan_out[17]``       scan      output    south 75    M5    174.396 0.042
``ahb_haddr[5]``       ahb       input     south 76    M7    174.480 0.034
``scan_out[15]``       scan      output    south 77    M5    174.492 0.042
``scan_out[14]``       scan      output    south 78    M5    174.588 0.042
``ahb_haddr[4]``       ahb       input     south 79    M7    174.608 0.034
``scan_out[13]``       scan      output    south 80    M5    174.684 0.042
``ahb_hwdata[15]``     ahb       input     south 81    M7    174.736 0.034
``scan_out[4]``        scan      output    south 82    M5    174.780 0.042
``ahb_haddr[11]``      ahb       input     south 83    M7    174.864 0.034
``scan_out[9]``        scan      output    south 84    M5    174.876 0.042
``scan_out[10]``       scan      output    south 85    M5    174.972 0.042
``ahb_hrdata[8]``      ahb       output    south 86    M7    174.992 0.034
``scan_out[12]``       scan      output    south 87    M5    175.068 0.042
``ahb_hrdata[24]``     ahb       output    south 88    M7    175.120 0.034
``scan_out[3]``        scan      output    south 89    M5    175.164 0.042
``ahb_hrdata[10]``     ahb       output    south 90    M7    175.248 0.034
``scan_out[7]``        scan      output    south 91    M5    175.260 0.042
``scan_out[11]``       scan      output    south 92    M5    175.356 0.042
``ahb_hrdata[14]``     ahb       output    south 93    M7    175.376 0.034
``scan_out[16]``       scan      output    south 94    M5    175.452 0.042
``ahb_hrdata[18]``     ahb       output    south 95    M7    175.504 0.034
``scan_out[8]``        scan      output    south 96    M5    175.548 0.042
``ahb_hrdata[21]``     ahb       output    south 97    M7    175.632 0.034
``scan_out[6]``        scan      output    south 98    M5    175.644 0.042
``scan_out[0]``        scan      output    south 99    M5    175.740 0.042
``ahb_haddr[3]``       ahb       input     south 100   M7    175.760 0.034
``ahb_hrdata[29]``     ahb       output    south 101   M7    175.888 0.034
``ahb_hrdata[3]``      ahb       output    south 102   M7    176.016 0.034
``ahb_hrdata[15]``     ahb       output    south 103   M7    176.144 0.034
``ahb_hreadyout``      ahb       output    south 104   M7    176.272 0.034
``ahb_hsize[0]``       ahb       input     south 105   M7    176.400 0.034
``ahb_hrdata[2]``      ahb       output    south 106   M7    176.528 0.034
``ahb_hwdata[13]``     ahb       input     south 107   M7    176.656 0.034
``ahb_hrdata[26]``     ahb       output    south 108   M7    176.784 0.034
``ahb_hwdata[20]``     ahb       input     south 109   M7    176.912 0.034
``ahb_hwdata[18]``     ahb       input     south 110   M7    177.040 0.034
``ahb_hwdata[14]``     ahb       input     south 111   M7    177.168 0.034
``ahb_hwdata[31]``     ahb       input     south 112   M7    177.296 0.034
``ahb_hwdata[6]``      ahb       input     south 113   M7    177.424 0.034
``ahb_hwrite``         ahb       input     south 114   M7    177.552 0.034
``ahb_hwdata[24]``     ahb       input     south 115   M7    177.680 0.034
``ahb_hwdata[8]``      ahb       input     south 116   M7    177.808 0.034
``ahb_hrdata[11]``     ahb       output    south 117   M7    177.936 0.034
``ahb_hrdata[16]``     ahb       output    south 118   M7    178.064 0.034
``ahb_hrdata[20]``     ahb       output    south 119   M7    178.192 0.034
``ahb_hrdata[25]``     ahb       output    south 120   M7    178.320 0.034
``ahb_hrdata[23]``     ahb       output    south 121   M7    178.448 0.034
``ahb_hrdata[7]``      ahb       output    south 122   M7    178.576 0.034
``ahb_hwdata[0]``      ahb       input     south 123   M7    178.704 0.034
``ahb_hwdata[1]``      ahb       input     south 124   M7    178.832 0.034
``ahb_hwdata[22]``     ahb       input     south 125   M7    178.960 0.034
``ahb_hwdata[7]``      ahb       input     south 126   M7    179.088 0.034
``ahb_haddr[7]``       ahb       input     south 127   M7    179.216 0.034
``ahb_hrdata[17]``     ahb       output    south 128   M7    179.344 0.034
``ahb_hrdata[30]``     ahb       output    south 129   M7    179.472 0.034
``ahb_hresp``          ahb       output    south 130   M7    179.600 0.034
``ahb_hwdata[28]``     ahb       input     south 131   M7    179.728 0.034
``ahb_haddr[9]``       ahb       input     south 132   M7    179.856 0.034
``ahb_hrdata[31]``     ahb       output    south 133   M7    179.984 0.034
``ahb_haddr[2]``       ahb       input     south 134   M7    180.112 0.034
``ahb_hwdata[17]``     ahb       input     south 135   M7    180.240 0.034
``ahb_haddr[10]``      ahb       input     south 136   M7    180.368 0.034
``scan_in[42]``        scan      input     east  1     M6    349.760 65.232
``scan_in[43]``        scan      input     east  2     M6    349.760 65.424
``scan_in[44]``        scan      input     east  3     M6    349.760 65.616
``scan_in[45]``        scan      input     east  4     M6    349.760 65.808
``scan_in[46]``        scan      input     east  5     M6    349.760 66.000
``scan_in[47]``        scan      input     east  6     M6    349.760 66.192
``scan_in[48]``        scan      input     east  7     M6    349.760 66.384
``scan_in[49]``        scan      input     east  8     M6    349.760 66.576
``scan_in[50]``        scan      input     east  9     M6    349.760 66.768
``scan_in[51]``        scan      input     east  10    M6    349.760 66.960
``scan_in[52]``        scan      input     east  11    M6    349.760 67.152
``scan_in[53]``        scan      input     east  12    M6    349.760 67.344
``scan_in[54]``        scan      input     east  13    M6    349.760 67.536
``scan_in[55]``        scan      input     east  14    M6    349.760 67.728
``scan_in[56]``        scan      input     east  15    M6    349.760 67.920
``scan_in[57]``        scan      input     east  16    M6    349.760 68.112
``scan_in[58]``        scan      input     east  17    M6    349.760 68.304
``scan_in[59]``        scan      input     east  18    M6    349.760 68.496
``scan_in[60]``        scan      input     east  19    M6    349.760 68.688
``scan_in[61]``        scan      input     east  20    M6    349.760 68.880
``scan_in[62]``        scan      input     east  21    M6    349.760 69.072
``scan_in[63]``        scan      input     east  22    M6    349.760 69.264
``scan_in[64]``        scan      input     east  23    M6    349.760 69.456
``scan_in[65]``        scan      input     east  24    M6    349.760 69.648
``scan_out[42]``       scan      output    east  25    M6    349.760 70.992
``scan_out[43]``       scan      output    east  26    M6    349.760 71.184
``scan_out[44]``       scan      output    east  27    M6    349.760 71.376
``scan_out[45]``       scan      output    east  28    M6    349.760 71.568
``scan_out[46]``       scan      output    east  29    M6    349.760 71.760
``scan_out[47]``       scan      output    east  30    M6    349.760 71.952
``scan_out[48]``       scan      output    east  31    M6    349.760 72.144
``scan_out[49]``       scan      output    east  32    M6    349.760 72.336
``scan_out[50]``       scan      output    east  33    M6    349.760 72.528
``scan_out[51]``       scan      output    east  34    M6    349.760 72.720
``scan_out[52]``       scan      output    east  35    M6    349.760 72.912
``scan_out[53]``       scan      output    east  36    M6    349.760 73.104
``scan_out[54]``       scan      output    east  37    M6    349.760 73.296
``scan_out[55]``       scan      output    east  38    M6    349.760 73.488
``scan_out[56]``       scan      output    east  39    M6    349.760 73.680
``scan_out[57]``       scan      output    east  40    M6    349.760 73.872
``scan_out[58]``       scan      output    east  41    M6    349.760 74.064
``scan_out[59]``       scan      output    east  42    M6    349.760 74.256
``scan_out[60]``       scan      output    east  43    M6    349.760 74.448
``scan_out[61]``       scan      output    east  44    M6    349.760 74.640
``scan_out[62]``       scan      output    east  45    M6    349.760 74.832
``scan_out[63]``       scan      output    east  46    M6    349.760 75.024
``scan_out[64]``       scan      output    east  47    M6    349.760 75.216
``scan_out[65]``       scan      output    east  48    M6    349.760 75.408
``grid_out_data[0]``   grid_out  output    east  49    M6    349.789 133.392
``grid_out_data[100]`` grid_out  output    east  50    M6    349.789 133.520
``grid_out_data[101]`` grid_out  output    east  51    M6    349.789 133.648
``grid_out_data[102]`` grid_out  output    east  52    M6    349.789 133.776
``grid_out_data[103]`` grid_out  output    east  53    M6    349.789 133.904
``grid_out_data[104]`` grid_out  output    east  54    M6    349.789 134.032
``grid_out_data[105]`` grid_out  output    east  55    M6    349.789 134.160
``grid_out_data[106]`` grid_out  output    east  56    M6    349.789 134.288
``grid_out_data[107]`` grid_out  output    east  57    M6    349.789 134.416
``grid_out_data[108]`` grid_out  output    east  58    M6    349.789 134.544
``grid_out_data[109]`` grid_out  output    east  59    M6    349.789 134.672
``grid_out_data[10]``  grid_out  output    east  60    M6    349.789 134.800
``grid_out_data[110]`` grid_out  output    east  61    M6    349.789 134.928
``grid_out_data[111]`` grid_out  output    east  62    M6    349.789 135.056
``grid_out_data[112]`` grid_out  output    east  63    M6    349.789 135.184
``grid_out_data[113]`` grid_out  output    east  64    M6    349.789 135.312
``grid_out_data[114]`` grid_out  output    east  65    M6    349.789 135.440
``grid_out_data[115]`` grid_out  output    east  66    M6    349.789 135.568
``grid_out_data[116]`` grid_out  output    east  67    M6    349.789 135.696
``grid_out_data[117]`` grid_out  output    east  68    M6    349.789 135.824
``grid_out_data[118]`` grid_out  output    east  69    M6    349.789 135.952
``grid_out_data[119]`` grid_out  output    east  70    M6    349.789 136.080
``grid_out_data[11]``  grid_out  output    east  71    M6    349.789 136.208
``grid_out_data[120]`` grid_out  output    east  72    M6    349.789 136.336
``grid_out_data[121]`` grid_out  output    east  73    M6    349.789 136.464
``grid_out_data[122]`` grid_out  output    east  74    M6    349.789 136.592
``grid_out_data[123]`` grid_out  output    east  75    M6    349.789 136.720
``grid_out_data[124]`` grid_out  output    east  76    M6    349.789 136.848
``grid_out_data[125]`` grid_out  output    east  77    M6    349.789 136.976
``grid_out_data[126]`` grid_out  output    east  78    M6    349.789 137.104
``grid_out_data[127]`` grid_out  output    east  79    M6    349.789 137.232
``grid_out_data[12]``  grid_out  output    east  80    M6    349.789 137.360
``grid_out_data[13]``  grid_out  output    east  81    M6    349.789 137.488
``grid_out_data[14]``  grid_out  output    east  82    M6    349.789 137.616
``grid_out_data[15]``  grid_out  output    east  83    M6    349.789 137.744
``grid_out_data[16]``  grid_out  output    east  84    M6    349.789 137.872
``grid_out_data[17]``  grid_out  output    east  85    M6    349.789 138.000
``grid_out_data[18]``  grid_out  output    east  86    M6    349.789 138.128
``grid_out_ready``     grid_out  input     east  87    M4    349.782 138.216
``grid_out_data[19]``  grid_out  output    east  88    M6    349.789 138.256
``grid_out_data[94]``  grid_out  output    east  89    M4    349.782 138.312
``grid_out_data[1]``   grid_out  output    east  90    M6    349.789 138.384
``grid_out_data[90]``  grid_out  output    east  91    M4    349.782 138.408
``grid_out_data[87]``  grid_out  output    east  92    M4    349.782 138.504
``grid_out_data[20]``  grid_out  output    east  93    M6    349.789 138.512
``grid_out_data[92]``  grid_out  output    east  94    M4    349.782 138.600
``grid_out_data[21]``  grid_out  output    east  95    M6    349.789 138.640
``grid_out_data[82]``  grid_out  output    east  96    M4    349.782 138.696
``grid_out_data[22]``  grid_out  output    east  97    M6    349.789 138.768
``grid_out_data[98]``  grid_out  output    east  98    M4    349.782 138.792
``grid_out_data[9]``   grid_out  output    east  99    M4    349.782 138.888
``grid_out_data[23]``  grid_out  output    east  100   M6    349.789 138.896
``grid_out_data[78]``  grid_out  output    east  101   M4    349.782 138.984
``grid_out_data[24]``  grid_out  output    east  102   M6    349.789 139.024
``grid_out_data[76]``  grid_out  output    east  103   M4    349.782 139.080
``grid_out_data[25]``  grid_out  output    east  104   M6    349.789 139.152
``grid_out_data[79]``  grid_out  output    east  105   M4    349.782 139.176
``grid_out_data[74]``  grid_out  output    east  106   M4    349.782 139.272
``grid_out_data[26]``  grid_out  output    east  107   M6    349.789 139.280
``grid_out_data[81]``  grid_out  output    east  108   M4    349.782 139.368
``grid_out_data[27]``  grid_out  output    east  109   M6    349.789 139.408
``grid_out_data[71]``  grid_out  output    east  110   M4    349.782 139.464
``grid_out_data[28]``  grid_out  output    east  111   M6    349.789 139.536
``grid_out_data[93]``  grid_out  output    east  112   M4    349.782 139.560
``grid_out_data[69]``  grid_out  output    east  113   M4    349.782 139.656
``grid_out_data[29]``  grid_out  output    east  114   M6    349.789 139.664
``grid_out_data[83]``  grid_out  output    east  115   M4    349.782 139.752
``grid_out_data[2]``   grid_out  output    east  116   M6    349.789 139.792
``grid_out_data[67]``  grid_out  output    east  117   M4    349.782 139.848
``grid_out_data[30]``  grid_out  output    east  118   M6    349.789 139.920
``grid_out_data[96]``  grid_out  output    east  119   M4    349.782 139.944
``grid_out_data[64]``  grid_out  output    east  120   M4    349.782 140.040
``grid_out_data[31]``  grid_out  output    east  121   M6    349.789 140.048
``grid_out_data[86]``  grid_out  output    east  122   M4    349.782 140.136
``grid_out_data[32]``  grid_out  output    east  123   M6    349.789 140.176
``grid_out_data[61]``  grid_out  output    east  124   M4    349.782 140.232
``grid_out_data[33]``  grid_out  output    east  125   M6    349.789 140.304
``grid_out_data[60]``  grid_out  output    east  126   M4    349.782 140.328
``grid_out_data[7]``   grid_out  output    east  127   M4    349.782 140.424
``grid_out_data[34]``  grid_out  output    east  128   M6    349.789 140.432
``grid_out_data[85]``  grid_out  output    east  129   M4    349.782 140.520
``grid_out_data[35]``  grid_out  output    east  130   M6    349.789 140.560
``grid_out_data[62]``  grid_out  output    east  131   M4    349.782 140.616
``grid_out_data[36]``  grid_out  output    east  132   M6    349.789 140.688
``grid_out_data[66]``  grid_out  output    east  133   M4    349.782 140.712
``grid_out_data[8]``   grid_out  output    east  134   M4    349.782 140.808
``grid_out_data[37]``  grid_out  output    east  135   M6    349.789 140.816
``grid_out_data[73]``  grid_out  output    east  136   M4    349.782 140.904
``grid_out_data[38]``  grid_out  output    east  137   M6    349.789 140.944
``grid_out_data[65]``  grid_out  output    east  138   M4    349.782 141.000
``grid_out_data[39]``  grid_out  output    east  139   M6    349.789 141.072
``grid_out_data[80]``  grid_out  output    east  140   M4    349.782 141.096
``grid_out_data[84]``  grid_out  output    east  141   M4    349.782 141.192
``grid_out_data[3]``   grid_out  output    east  142   M6    349.789 141.200
``grid_out_data[75]``  grid_out  output    east  143   M4    349.782 141.288
``grid_out_data[40]``  grid_out  output    east  144   M6    349.789 141.328
``grid_out_data[91]``  grid_out  output    east  145   M4    349.782 141.384
``grid_out_data[41]``  grid_out  output    east  146   M6    349.789 141.456
``grid_out_data[95]``  grid_out  output    east  147   M4    349.782 141.480
``grid_out_data[99]``  grid_out  output    east  148   M4    349.782 141.576
``grid_out_data[42]``  grid_out  output    east  149   M6    349.789 141.584
``grid_out_data[59]``  grid_out  output    east  150   M4    349.782 141.672
``grid_out_data[43]``  grid_out  output    east  151   M6    349.789 141.712
``grid_out_valid``     grid_out  output    east  152   M4    349.782 141.768
``grid_out_data[44]``  grid_out  output    east  153   M6    349.789 141.840
``grid_out_data[68]``  grid_out  output    east  154   M4    349.782 141.864
``grid_out_data[72]``  grid_out  output    east  155   M4    349.782 141.960
``grid_out_data[45]``  grid_out  output    east  156   M6    349.789 141.968
``grid_out_data[77]``  grid_out  output    east  157   M4    349.782 142.056
``grid_out_data[46]``  grid_out  output    east  158   M6    349.789 142.096
``grid_out_data[89]``  grid_out  output    east  159   M4    349.782 142.152
``grid_out_data[47]``  grid_out  output    east  160   M6    349.789 142.224
``grid_out_data[97]``  grid_out  output    east  161   M4    349.782 142.248
``grid_out_data[5]``   grid_out  output    east  162   M4    349.782 142.344
``grid_out_data[48]``  grid_out  output    east  163   M6    349.789 142.352
``grid_out_data[70]``  grid_out  output    east  164   M4    349.782 142.440
``grid_out_data[49]``  grid_out  output    east  165   M6    349.789 142.480
``grid_out_data[88]``  grid_out  output    east  166   M4    349.782 142.536
``grid_out_data[4]``   grid_out  output    east  167   M6    349.789 142.608
``grid_out_data[6]``   grid_out  output    east  168   M4    349.782 142.632
``grid_out_data[63]``  grid_out  output    east  169   M4    349.782 142.728
``grid_out_data[50]``  grid_out  output    east  170   M6    349.789 142.736
``grid_out_data[58]``  grid_out  output    east  171   M4    349.782 142.824
``grid_out_data[51]``  grid_out  output    east  172   M6    349.789 142.864
``grid_out_data[52]``  grid_out  output    east  173   M6    349.789 142.992
``grid_out_data[53]``  grid_out  output    east  174   M6    349.789 143.120
``grid_out_data[54]``  grid_out  output    east  175   M6    349.789 143.248
``grid_out_data[55]``  grid_out  output    east  176   M6    349.789 143.376
``grid_out_data[56]``  grid_out  output    east  177   M6    349.789 143.504
``grid_out_data[57]``  grid_out  output    east  178   M6    349.789 143.632
``scan_in[66]``        scan      input     east  179   M6    349.760 213.072
``scan_in[67]``        scan      input     east  180   M6    349.760 213.264
``scan_in[68]``        scan      input     east  181   M6    349.760 213.456
``scan_in[69]``        scan      input     east  182   M6    349.760 213.648
``scan_in[70]``        scan      input     east  183   M6    349.760 213.840
``scan_in[71]``        scan      input     east  184   M6    349.760 214.032
``scan_in[72]``        scan      input     east  185   M6    349.760 214.224
``scan_in[73]``        scan      input     east  186   M6    349.760 214.416
``scan_in[74]``        scan      input     east  187   M6    349.760 214.608
``scan_in[75]``        scan      input     east  188   M6    349.760 214.800
``scan_in[76]``        scan      input     east  189   M6    349.760 214.992
``scan_in[77]``        scan      input     east  190   M6    349.760 215.184
``scan_in[78]``        scan      input     east  191   M6    349.760 215.376
``scan_in[79]``        scan      input     east  192   M6    349.760 215.568
``scan_in[80]``        scan      input     east  193   M6    349.760 215.760
``scan_in[81]``        scan      input     east  194   M6    349.760 215.952
``scan_in[82]``        scan      input     east  195   M6    349.760 216.144
``scan_in[83]``        scan      input     east  196   M6    349.760 216.336
``scan_in[84]``        scan      input     east  197   M6    349.760 216.528
``scan_in[85]``        scan      input     east  198   M6    349.760 216.720
``scan_in[86]``        scan      input     east  199   M6    349.760 216.912
``scan_in[87]``        scan      input     east  200   M6    349.760 217.104
``scan_in[88]``        scan      input     east  201   M6    349.760 217.296
``scan_in[89]``        scan      input     east  202   M6    349.760 217.488
``scan_out[66]``       scan      output    east  203   M6    349.760 222.288
``scan_out[67]``       scan      output    east  204   M6    349.760 222.480
``scan_out[68]``       scan      output    east  205   M6    349.760 222.672
``scan_out[69]``       scan      output    east  206   M6    349.760 222.864
``scan_out[70]``       scan      output    east  207   M6    349.760 223.056
``scan_out[71]``       scan      output    east  208   M6    349.760 223.248
``scan_out[72]``       scan      output    east  209   M6    349.760 223.440
``scan_out[73]``       scan      output    east  210   M6    349.760 223.632
``scan_out[74]``       scan      output    east  211   M6    349.760 223.824
``scan_out[75]``       scan      output    east  212   M6    349.760 224.016
``scan_out[76]``       scan      output    east  213   M6    349.760 224.208
``scan_out[77]``       scan      output    east  214   M6    349.760 224.400
``scan_out[78]``       scan      output    east  215   M6    349.760 224.592
``scan_out[79]``       scan      output    east  216   M6    349.760 224.784
``scan_out[80]``       scan      output    east  217   M6    349.760 224.976
``scan_out[81]``       scan      output    east  218   M6    349.760 225.168
``scan_out[82]``       scan      output    east  219   M6    349.760 225.360
``scan_out[83]``       scan      output    east  220   M6    349.760 225.552
``scan_out[84]``       scan      output    east  221   M6    349.760 225.744
``scan_out[85]``       scan      output    east  222   M6    349.760 225.936
``scan_out[86]``       scan      output    east  223   M6    349.760 226.128
``scan_out[87]``       scan      output    east  224   M6    349.760 226.320
``scan_out[88]``       scan      output    east  225   M6    349.760 226.512
``scan_out[89]``       scan      output    east  226   M6    349.760 226.704
``scan_in[115]``       scan      input     north 1     M5    162.972 280.918
``scan_in[116]``       scan      input     north 2     M5    163.068 280.918
``scan_in[117]``       scan      input     north 3     M5    163.164 280.918
``scan_in[118]``       scan      input     north 4     M5    163.260 280.918
``scan_in[119]``       scan      input     north 5     M5    163.356 280.918
``scan_in[120]``       scan      input     north 6     M5    163.452 280.918
``scan_in[121]``       scan      input     north 7     M5    163.548 280.918
``scan_in[122]``       scan      input     north 8     M5    163.644 280.918
``scan_in[123]``       scan      input     north 9     M5    163.740 280.918
``scan_in[124]``       scan      input     north 10    M5    163.836 280.918
``scan_in[125]``       scan      input     north 11    M5    163.932 280.918
``scan_in[126]``       scan      input     north 12    M5    164.028 280.918
``scan_in[127]``       scan      input     north 13    M5    164.124 280.918
``scan_in[128]``       scan      input     north 14    M5    164.220 280.918
``scan_in[129]``       scan      input     north 15    M5    164.316 280.918
``scan_in[130]``       scan      input     north 16    M5    164.412 280.918
``scan_in[131]``       scan      input     north 17    M5    164.508 280.918
``scan_in[132]``       scan      input     north 18    M5    164.604 280.918
``scan_in[133]``       scan      input     north 19    M5    164.700 280.918
``scan_in[134]``       scan      input     north 20    M5    164.796 280.918
``scan_in[135]``       scan      input     north 21    M5    164.892 280.918
``scan_in[136]``       scan      input     north 22    M5    164.988 280.918
``scan_in[137]``       scan      input     north 23    M5    165.084 280.918
``scan_in[138]``       scan      input     north 24    M5    165.180 280.918
``scan_in[139]``       scan      input     north 25    M5    165.276 280.918
``scan_in[140]``       scan      input     north 26    M5    165.372 280.918
``scan_in[141]``       scan      input     north 27    M5    165.468 280.918
``scan_in[142]``       scan      input     north 28    M5    165.564 280.918
``scan_in[143]``       scan      input     north 29    M5    165.660 280.918
``scan_in[114]``       scan      input     north 30    M5    165.756 280.918
``scan_out[114]``      scan      output    north 31    M5    184.092 280.918
``scan_out[141]``      scan      output    north 32    M5    184.188 280.918
``scan_out[117]``      scan      output    north 33    M5    184.284 280.918
``scan_out[138]``      scan      output    north 34    M5    184.380 280.918
``scan_out[121]``      scan      output    north 35    M5    184.476 280.918
``scan_out[143]``      scan      output    north 36    M5    184.572 280.918
``scan_out[135]``      scan      output    north 37    M5    184.668 280.918
``scan_out[137]``      scan      output    north 38    M5    184.764 280.918
``scan_out[134]``      scan      output    north 39    M5    184.860 280.918
``scan_out[131]``      scan      output    north 40    M5    184.956 280.918
``scan_out[128]``      scan      output    north 41    M5    185.052 280.918
``scan_out[125]``      scan      output    north 42    M5    185.148 280.918
``scan_out[122]``      scan      output    north 43    M5    185.244 280.918
``scan_out[119]``      scan      output    north 44    M5    185.340 280.918
``scan_out[116]``      scan      output    north 45    M5    185.436 280.918
``scan_out[127]``      scan      output    north 46    M5    185.532 280.918
``scan_out[126]``      scan      output    north 47    M5    185.628 280.918
``scan_out[139]``      scan      output    north 48    M5    185.724 280.918
``scan_out[132]``      scan      output    north 49    M5    185.820 280.918
``scan_out[142]``      scan      output    north 50    M5    185.916 280.918
``scan_out[133]``      scan      output    north 51    M5    186.012 280.918
``scan_out[136]``      scan      output    north 52    M5    186.108 280.918
``scan_out[129]``      scan      output    north 53    M5    186.204 280.918
``scan_out[115]``      scan      output    north 54    M5    186.300 280.918
``scan_out[120]``      scan      output    north 55    M5    186.396 280.918
``scan_out[123]``      scan      output    north 56    M5    186.492 280.918
``scan_out[130]``      scan      output    north 57    M5    186.588 280.918
``scan_out[124]``      scan      output    north 58    M5    186.684 280.918
``scan_out[140]``      scan      output    north 59    M5    186.780 280.918
``scan_out[118]``      scan      output    north 60    M5    186.876 280.918
``scan_out[41]``       scan      output    west  1     M6    0.064   57.168
``scan_out[40]``       scan      output    west  2     M6    0.064   57.360
``scan_out[38]``       scan      output    west  3     M6    0.064   57.552
``scan_out[37]``       scan      output    west  4     M6    0.064   57.744
``scan_out[36]``       scan      output    west  5     M6    0.064   57.936
``scan_out[34]``       scan      output    west  6     M6    0.064   58.128
``scan_out[33]``       scan      output    west  7     M6    0.064   58.320
``scan_out[32]``       scan      output    west  8     M6    0.064   58.512
``scan_out[30]``       scan      output    west  9     M6    0.064   58.704
``scan_out[29]``       scan      output    west  10    M6    0.064   58.896
``scan_out[28]``       scan      output    west  11    M6    0.064   59.088
``scan_out[26]``       scan      output    west  12    M6    0.064   59.280
``scan_out[25]``       scan      output    west  13    M6    0.064   59.472
``scan_out[24]``       scan      output    west  14    M6    0.064   59.664
``scan_out[22]``       scan      output    west  15    M6    0.064   59.856
``scan_out[21]``       scan      output    west  16    M6    0.064   60.048
``scan_out[20]``       scan      output    west  17    M6    0.064   60.240
``scan_out[18]``       scan      output    west  18    M6    0.064   60.432
``scan_in[41]``        scan      input     west  19    M6    0.064   60.624
``scan_in[40]``        scan      input     west  20    M6    0.064   60.816
``scan_in[38]``        scan      input     west  21    M6    0.064   61.008
``scan_in[37]``        scan      input     west  22    M6    0.064   61.200
``scan_in[36]``        scan      input     west  23    M6    0.064   61.392
``scan_in[34]``        scan      input     west  24    M6    0.064   61.584
``scan_in[33]``        scan      input     west  25    M6    0.064   61.776
``scan_in[32]``        scan      input     west  26    M6    0.064   61.968
``scan_in[30]``        scan      input     west  27    M6    0.064   62.160
``scan_in[29]``        scan      input     west  28    M6    0.064   62.352
``scan_in[28]``        scan      input     west  29    M6    0.064   62.544
``scan_in[26]``        scan      input     west  30    M6    0.064   62.736
``scan_in[25]``        scan      input     west  31    M6    0.064   62.928
``scan_in[24]``        scan      input     west  32    M6    0.064   63.120
``scan_in[22]``        scan      input     west  33    M6    0.064   63.312
``scan_in[21]``        scan      input     west  34    M6    0.064   63.504
``scan_in[20]``        scan      input     west  35    M6    0.064   63.696
``scan_in[18]``        scan      input     west  36    M6    0.064   63.888
``scan_in[19]``        scan      input     west  37    M6    0.064   64.080
``scan_in[23]``        scan      input     west  38    M6    0.064   64.272
``scan_in[27]``        scan      input     west  39    M6    0.064   64.464
``scan_in[31]``        scan      input     west  40    M6    0.064   64.656
``scan_in[35]``        scan      input     west  41    M6    0.064   64.848
``scan_in[39]``        scan      input     west  42    M6    0.064   65.040
``scan_out[19]``       scan      output    west  43    M6    0.064   69.840
``scan_out[23]``       scan      output    west  44    M6    0.064   70.032
``scan_out[27]``       scan      output    west  45    M6    0.064   70.224
``scan_out[31]``       scan      output    west  46    M6    0.064   70.416
``scan_out[35]``       scan      output    west  47    M6    0.064   70.608
``scan_out[39]``       scan      output    west  48    M6    0.064   70.800
``grid_in_data[57]``   grid_in   input     west  49    M6    0.034   133.392
``grid_in_data[56]``   grid_in   input     west  50    M6    0.034   133.520
``grid_in_data[55]``   grid_in   input     west  51    M6    0.034   133.648
``grid_in_data[54]``   grid_in   input     west  52    M6    0.034   133.776
``grid_in_data[53]``   grid_in   input     west  53    M6    0.034   133.904
``grid_in_data[52]``   grid_in   input     west  54    M6    0.034   134.032
``grid_in_data[51]``   grid_in   input     west  55    M6    0.034   134.160
``grid_in_data[50]``   grid_in   input     west  56    M6    0.034   134.288
``grid_in_data[4]``    grid_in   input     west  57    M6    0.034   134.416
``grid_in_data[49]``   grid_in   input     west  58    M6    0.034   134.544
``grid_in_data[48]``   grid_in   input     west  59    M6    0.034   134.672
``grid_in_data[47]``   grid_in   input     west  60    M6    0.034   134.800
``grid_in_data[46]``   grid_in   input     west  61    M6    0.034   134.928
``grid_in_data[45]``   grid_in   input     west  62    M6    0.034   135.056
``grid_in_data[44]``   grid_in   input     west  63    M6    0.034   135.184
``grid_in_data[43]``   grid_in   input     west  64    M6    0.034   135.312
``grid_in_data[42]``   grid_in   input     west  65    M6    0.034   135.440
``grid_in_data[41]``   grid_in   input     west  66    M6    0.034   135.568
``grid_in_data[40]``   grid_in   input     west  67    M6    0.034   135.696
``grid_in_data[3]``    grid_in   input     west  68    M6    0.034   135.824
``grid_in_data[39]``   grid_in   input     west  69    M6    0.034   135.952
``grid_in_data[38]``   grid_in   input     west  70    M6    0.034   136.080
``grid_in_data[37]``   grid_in   input     west  71    M6    0.034   136.208
``grid_in_data[36]``   grid_in   input     west  72    M6    0.034   136.336
``grid_in_data[35]``   grid_in   input     west  73    M6    0.034   136.464
``grid_in_data[34]``   grid_in   input     west  74    M6    0.034   136.592
``grid_in_data[33]``   grid_in   input     west  75    M6    0.034   136.720
``grid_in_data[32]``   grid_in   input     west  76    M6    0.034   136.848
``grid_in_data[31]``   grid_in   input     west  77    M6    0.034   136.976
``grid_in_data[30]``   grid_in   input     west  78    M6    0.034   137.104
``grid_in_data[2]``    grid_in   input     west  79    M6    0.034   137.232
``grid_in_data[29]``   grid_in   input     west  80    M6    0.034   137.360
``grid_in_data[28]``   grid_in   input     west  81    M6    0.034   137.488
``grid_in_data[27]``   grid_in   input     west  82    M6    0.034   137.616
``grid_in_data[26]``   grid_in   input     west  83    M6    0.034   137.744
``grid_in_data[25]``   grid_in   input     west  84    M6    0.034   137.872
``grid_in_data[24]``   grid_in   input     west  85    M6    0.034   138.000
``grid_in_data[23]``   grid_in   input     west  86    M6    0.034   138.128
``grid_in_data[68]``   grid_in   input     west  87    M4    0.042   138.216
``grid_in_data[22]``   grid_in   input     west  88    M6    0.034   138.256
``grid_in_data[86]``   grid_in   input     west  89    M4    0.042   138.312
``grid_in_data[21]``   grid_in   input     west  90    M6    0.034   138.384
``grid_in_valid``      grid_in   input     west  91    M4    0.042   138.408
``grid_in_data[81]``   grid_in   input     west  92    M4    0.042   138.504
``grid_in_data[20]``   grid_in   input     west  93    M6    0.034   138.512
``grid_in_data[6]``    grid_in   input     west  94    M4    0.042   138.600
``grid_in_data[1]``    grid_in   input     west  95    M6    0.034   138.640
``grid_in_data[59]``   grid_in   input     west  96    M4    0.042   138.696
``grid_in_data[19]``   grid_in   input     west  97    M6    0.034   138.768
``grid_in_data[93]``   grid_in   input     west  98    M4    0.042   138.792
``grid_in_data[78]``   grid_in   input     west  99    M4    0.042   138.888
``grid_in_data[18]``   grid_in   input     west  100   M6    0.034   138.896
``grid_in_data[74]``   grid_in   input     west  101   M4    0.042   138.984
``grid_in_data[17]``   grid_in   input     west  102   M6    0.034   139.024
``grid_in_data[65]``   grid_in   input     west  103   M4    0.042   139.080
``grid_in_data[16]``   grid_in   input     west  104   M6    0.034   139.152
``grid_in_data[64]``   grid_in   input     west  105   M4    0.042   139.176
``grid_in_data[60]``   grid_in   input     west  106   M4    0.042   139.272
``grid_in_data[15]``   grid_in   input     west  107   M6    0.034   139.280
``grid_in_ready``      grid_in   output    west  108   M4    0.042   139.368
``grid_in_data[14]``   grid_in   input     west  109   M6    0.034   139.408
``grid_in_data[97]``   grid_in   input     west  110   M4    0.042   139.464
``grid_in_data[13]``   grid_in   input     west  111   M6    0.034   139.536
``grid_in_data[71]``   grid_in   input     west  112   M4    0.042   139.560
``grid_in_data[8]``    grid_in   input     west  113   M4    0.042   139.656
``grid_in_data[12]``   grid_in   input     west  114   M6    0.034   139.664
``grid_in_data[84]``   grid_in   input     west  115   M4    0.042   139.752
``grid_in_data[127]``  grid_in   input     west  116   M6    0.034   139.792
``grid_in_data[82]``   grid_in   input     west  117   M4    0.042   139.848
``grid_in_data[126]``  grid_in   input     west  118   M6    0.034   139.920
``grid_in_data[79]``   grid_in   input     west  119   M4    0.042   139.944
``grid_in_data[75]``   grid_in   input     west  120   M4    0.042   140.040
``grid_in_data[125]``  grid_in   input     west  121   M6    0.034   140.048
``grid_in_data[63]``   grid_in   input     west  122   M4    0.042   140.136
``grid_in_data[124]``  grid_in   input     west  123   M6    0.034   140.176
``grid_in_data[88]``   grid_in   input     west  124   M4    0.042   140.232
``grid_in_data[123]``  grid_in   input     west  125   M6    0.034   140.304
``grid_in_data[92]``   grid_in   input     west  126   M4    0.042   140.328
``grid_in_data[90]``   grid_in   input     west  127   M4    0.042   140.424
``grid_in_data[122]``  grid_in   input     west  128   M6    0.034   140.432
``grid_in_data[7]``    grid_in   input     west  129   M4    0.042   140.520
``grid_in_data[121]``  grid_in   input     west  130   M6    0.034   140.560
``grid_in_data[5]``    grid_in   input     west  131   M4    0.042   140.616
``grid_in_data[120]``  grid_in   input     west  132   M6    0.034   140.688
``grid_in_data[61]``   grid_in   input     west  133   M4    0.042   140.712
``grid_in_data[62]``   grid_in   input     west  134   M4    0.042   140.808
``grid_in_data[11]``   grid_in   input     west  135   M6    0.034   140.816
``grid_in_data[95]``   grid_in   input     west  136   M4    0.042   140.904
``grid_in_data[119]``  grid_in   input     west  137   M6    0.034   140.944
``grid_in_data[85]``   grid_in   input     west  138   M4    0.042   141.000
``grid_in_data[118]``  grid_in   input     west  139   M6    0.034   141.072
``grid_in_data[66]``   grid_in   input     west  140   M4    0.042   141.096
``grid_in_data[67]``   grid_in   input     west  141   M4    0.042   141.192
``grid_in_data[117]``  grid_in   input     west  142   M6    0.034   141.200
``grid_in_data[69]``   grid_in   input     west  143   M4    0.042   141.288
``grid_in_data[116]``  grid_in   input     west  144   M6    0.034   141.328
``grid_in_data[83]``   grid_in   input     west  145   M4    0.042   141.384
``grid_in_data[115]``  grid_in   input     west  146   M6    0.034   141.456
``grid_in_data[70]``   grid_in   input     west  147   M4    0.042   141.480
``grid_in_data[72]``   grid_in   input     west  148   M4    0.042   141.576
``grid_in_data[114]``  grid_in   input     west  149   M6    0.034   141.584
``grid_in_data[73]``   grid_in   input     west  150   M4    0.042   141.672
``grid_in_data[113]``  grid_in   input     west  151   M6    0.034   141.712
``grid_in_data[80]``   grid_in   input     west  152   M4    0.042   141.768
``grid_in_data[112]``  grid_in   input     west  153   M6    0.034   141.840
``grid_in_data[76]``   grid_in   input     west  154   M4    0.042   141.864
``grid_in_data[77]``   grid_in   input     west  155   M4    0.042   141.960
``grid_in_data[111]``  grid_in   input     west  156   M6    0.034   141.968
``grid_in_data[99]``   grid_in   input     west  157   M4    0.042   142.056
``grid_in_data[110]``  grid_in   input     west  158   M6    0.034   142.096
``grid_in_data[89]``   grid_in   input     west  159   M4    0.042   142.152
``grid_in_data[10]``   grid_in   input     west  160   M6    0.034   142.224
``grid_in_data[87]``   grid_in   input     west  161   M4    0.042   142.248
``grid_in_data[96]``   grid_in   input     west  162   M4    0.042   142.344
``grid_in_data[109]``  grid_in   input     west  163   M6    0.034   142.352
``grid_in_data[91]``   grid_in   input     west  164   M4    0.042   142.440
``grid_in_data[108]``  grid_in   input     west  165   M6    0.034   142.480
``grid_in_data[94]``   grid_in   input     west  166   M4    0.042   142.536
``grid_in_data[107]``  grid_in   input     west  167   M6    0.034   142.608
``grid_in_data[98]``   grid_in   input     west  168   M4    0.042   142.632
``grid_in_data[9]``    grid_in   input     west  169   M4    0.042   142.728
``grid_in_data[106]``  grid_in   input     west  170   M6    0.034   142.736
``grid_in_data[58]``   grid_in   input     west  171   M4    0.042   142.824
``grid_in_data[105]``  grid_in   input     west  172   M6    0.034   142.864
``grid_in_data[104]``  grid_in   input     west  173   M6    0.034   142.992
``grid_in_data[103]``  grid_in   input     west  174   M6    0.034   143.120
``grid_in_data[102]``  grid_in   input     west  175   M6    0.034   143.248
``grid_in_data[101]``  grid_in   input     west  176   M6    0.034   143.376
``grid_in_data[100]``  grid_in   input     west  177   M6    0.034   143.504
``grid_in_data[0]``    grid_in   input     west  178   M6    0.034   143.632
``scan_in[90]``        scan      input     west  179   M6    0.064   217.680
``scan_in[91]``        scan      input     west  180   M6    0.064   217.872
``scan_in[92]``        scan      input     west  181   M6    0.064   218.064
``scan_in[93]``        scan      input     west  182   M6    0.064   218.256
``scan_in[94]``        scan      input     west  183   M6    0.064   218.448
``scan_in[95]``        scan      input     west  184   M6    0.064   218.640
``scan_in[96]``        scan      input     west  185   M6    0.064   218.832
``scan_in[97]``        scan      input     west  186   M6    0.064   219.024
``scan_in[98]``        scan      input     west  187   M6    0.064   219.216
``scan_in[99]``        scan      input     west  188   M6    0.064   219.408
``scan_in[100]``       scan      input     west  189   M6    0.064   219.600
``scan_in[101]``       scan      input     west  190   M6    0.064   219.792
``scan_in[102]``       scan      input     west  191   M6    0.064   219.984
``scan_in[103]``       scan      input     west  192   M6    0.064   220.176
``scan_in[104]``       scan      input     west  193   M6    0.064   220.368
``scan_in[105]``       scan      input     west  194   M6    0.064   220.560
``scan_in[106]``       scan      input     west  195   M6    0.064   220.752
``scan_in[107]``       scan      input     west  196   M6    0.064   220.944
``scan_in[108]``       scan      input     west  197   M6    0.064   221.136
``scan_in[109]``       scan      input     west  198   M6    0.064   221.328
``scan_in[110]``       scan      input     west  199   M6    0.064   221.520
``scan_in[111]``       scan      input     west  200   M6    0.064   221.712
``scan_in[112]``       scan      input     west  201   M6    0.064   221.904
``scan_in[113]``       scan      input     west  202   M6    0.064   222.096
``scan_out[90]``       scan      output    west  203   M6    0.064   226.896
``scan_out[91]``       scan      output    west  204   M6    0.064   227.088
``scan_out[92]``       scan      output    west  205   M6    0.064   227.280
``scan_out[93]``       scan      output    west  206   M6    0.064   227.472
``scan_out[94]``       scan      output    west  207   M6    0.064   227.664
``scan_out[95]``       scan      output    west  208   M6    0.064   227.856
``scan_out[96]``       scan      output    west  209   M6    0.064   228.048
``scan_out[97]``       scan      output    west  210   M6    0.064   228.240
``scan_out[98]``       scan      output    west  211   M6    0.064   228.432
``scan_out[99]``       scan      output    west  212   M6    0.064   228.624
``scan_out[100]``      scan      output    west  213   M6    0.064   228.816
``scan_out[101]``      scan      output    west  214   M6    0.064   229.008
``scan_out[102]``      scan      output    west  215   M6    0.064   229.200
``scan_out[103]``      scan      output    west  216   M6    0.064   229.392
``scan_out[104]``      scan      output    west  217   M6    0.064   229.584
``scan_out[105]``      scan      output    west  218   M6    0.064   229.776
``scan_out[106]``      scan      output    west  219   M6    0.064   229.968
``scan_out[107]``      scan      output    west  220   M6    0.064   230.160
``scan_out[108]``      scan      output    west  221   M6    0.064   230.352
``scan_out[109]``      scan      output    west  222   M6    0.064   230.544
``scan_out[110]``      scan      output    west  223   M6    0.064   230.736
``scan_out[111]``      scan      output    west  224   M6    0.064   230.928
``scan_out[112]``      scan      output    west  225   M6    0.064   231.120
``scan_out[113]``      scan      output    west  226   M6    0.064   231.312
====================== ========= ========= ===== ===== ===== ======= =======
