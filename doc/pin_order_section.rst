.. Written by scripts/pin_order_doc.py from flow/dfe_lane/pins.csv (make pin-order-lane).
   Change the table or its rule, not this file.

Pin order
---------

Every signal pin of the lane is placed from the pin table
``flow/dfe_lane/pins.csv``, and the layout check holds the placed lane against
it (target ``lane pin order``). The table has a row for each pin with its
edge, layer, order along the edge and the centre of the pin along the
edge in um. That is x from the die's west edge for pins on the south and
north edges, and y from its south edge for pins on the west and east
edges. Every centre lies on a routing track of its layer, and no M5 pin
is on the track next to one of the top's M5 supply straps.

The tables below give the same places edge by edge, from west to east or
from south to north. A row holds up to eight pins of one bus with rising
bits, and column +i gives the centre of the row's lowest bit plus i. Order
is the place of the row's first pin along its edge, counted from 0.

Symbols are packed as in :doc:`interface`, and symbol k belongs to tile
k/4 (rounded down):

.. csv-table:: Bits of symbol k
   :header: Bus, Bit b of symbol k

   ``eq_i``, "``eq_i[8k+b]``, b = 0 to 7"
   ``dec_o``, "``dec_o[2k+b]``, b = 0 or 1"
   ``err_o``, ``err_o[k]``

The raw word and the ring flit are passed on bit for bit and carry no
symbol columns. The flit's fields are given in :doc:`interface`.

.. csv-table:: South edge, centres x (um)
   :header: Order, Pins, Layer, Symbols, Tile, +0, +1, +2, +3, +4, +5, +6, +7

   0, ``eq_i[7:0]``, M5, 0, 0, 13.836, 14.316, 14.796, 15.228, 15.708, 16.140, 16.620, 17.100
   8, ``eq_i[15:8]``, M5, 1, 0, 17.532, 18.012, 18.492, 19.116, 19.404, 19.836, 20.316, 20.796
   16, ``eq_i[23:16]``, M5, 2, 0, 21.228, 21.708, 22.188, 22.620, 22.956, 23.580, 24.012, 24.492
   24, ``eq_i[31:24]``, M5, 3, 0, 24.972, 25.404, 25.884, 26.364, 26.796, 27.276, 27.756, 28.188
   32, ``eq_i[39:32]``, M5, 4, 1, 54.012, 54.492, 54.924, 55.404, 55.884, 56.316, 56.796, 57.276
   40, ``eq_i[47:40]``, M5, 5, 1, 57.516, 58.188, 58.668, 59.100, 59.580, 60.012, 60.492, 60.972
   48, ``eq_i[55:48]``, M5, 6, 1, 61.404, 61.836, 62.364, 62.796, 63.276, 63.756, 64.188, 64.668
   56, ``eq_i[63:56]``, M5, 7, 1, 65.148, 65.580, 66.060, 66.636, 66.972, 67.452, 67.884, 68.364
   64, ``eq_i[71:64]``, M5, 8, 2, 94.188, 94.668, 95.100, 95.580, 96.060, 96.396, 96.972, 97.452
   72, ``eq_i[79:72]``, M5, 9, 2, 97.884, 98.364, 98.844, 99.276, 99.756, 100.188, 100.668, 101.196
   80, ``eq_i[87:80]``, M5, 10, 2, 101.580, 102.060, 102.540, 102.972, 103.452, 103.932, 104.364, 104.844
   88, ``eq_i[95:88]``, M5, 11, 2, 105.516, 105.756, 106.236, 106.716, 107.148, 107.628, 108.060, 108.540
   96, ``eq_i[103:96]``, M5, 12, 3, 134.364, 134.844, 135.276, 135.756, 136.236, 136.668, 137.148, 137.628
   104, ``eq_i[111:104]``, M5, 13, 3, 138.060, 138.540, 139.020, 139.452, 140.076, 140.364, 140.844, 141.324
   112, ``eq_i[119:112]``, M5, 14, 3, 141.756, 142.236, 142.716, 143.148, 143.628, 143.916, 144.540, 145.020
   120, ``eq_i[127:120]``, M5, 15, 3, 145.500, 145.932, 146.412, 146.892, 147.324, 147.804, 148.236, 148.716
   128, ``eq_i[135:128]``, M5, 16, 4, 174.636, 175.020, 175.452, 175.932, 176.412, 176.844, 177.324, 177.804
   136, ``eq_i[143:136]``, M5, 17, 4, 178.236, 178.956, 179.196, 179.628, 180.108, 180.540, 181.020, 181.500
   144, ``eq_i[151:144]``, M5, 18, 4, 181.932, 182.412, 182.796, 183.324, 183.804, 184.284, 184.716, 185.196
   152, ``eq_i[159:152]``, M5, 19, 4, 185.676, 186.108, 186.588, 187.068, 187.596, 187.980, 188.412, 188.892
   160, ``eq_i[167:160]``, M5, 20, 5, 214.716, 215.196, 215.628, 216.108, 216.588, 217.020, 217.356, 217.980
   168, ``eq_i[175:168]``, M5, 21, 5, 218.412, 218.892, 219.372, 219.804, 220.284, 220.716, 221.196, 221.676
   176, ``eq_i[183:176]``, M5, 22, 5, 222.156, 222.588, 223.068, 223.500, 223.980, 224.460, 224.892, 225.372
   184, ``eq_i[191:184]``, M5, 23, 5, 225.852, 226.476, 226.764, 227.244, 227.676, 228.156, 228.588, 229.068
   192, ``scan_in[7:0]``, M5, , , 237.612, 238.476, 239.436, 240.252, 241.116, 241.980, 242.844, 243.756
   200, ``scan_in[15:8]``, M5, , , 244.620, 245.484, 246.348, 247.260, 248.124, 248.988, 249.852, 250.764
   208, ``rst_n``, M5, , , 251.628, , , , , , , 
   209, ``ring_clk``, M5, , , 252.492, , , , , , , 
   210, ``clk``, M5, , , 253.356, , , , , , , 
   211, ``ring_rst_n``, M5, , , 254.220, , , , , , , 
   212, ``scan_en``, M5, , , 255.132, , , , , , , 
   213, ``scan_out[7:0]``, M5, , , 255.996, 256.860, 257.724, 258.636, 259.500, 260.364, 261.228, 262.140
   221, ``scan_out[15:8]``, M5, , , 263.004, 263.868, 264.732, 265.644, 266.508, 267.372, 268.236, 269.148
   229, ``eq_i[199:192]``, M5, 24, 6, 277.356, 277.836, 278.316, 278.748, 279.228, 279.660, 280.140, 280.620
   237, ``eq_i[207:200]``, M5, 25, 6, 281.052, 281.532, 282.012, 282.636, 282.924, 283.356, 283.836, 284.316
   245, ``eq_i[215:208]``, M5, 26, 6, 284.748, 285.228, 285.708, 286.140, 286.476, 287.100, 287.532, 288.012
   253, ``eq_i[223:216]``, M5, 27, 6, 288.492, 288.924, 289.404, 289.884, 290.316, 290.796, 291.276, 291.708
   261, ``eq_i[231:224]``, M5, 28, 7, 317.532, 318.012, 318.444, 318.924, 319.404, 319.836, 320.316, 320.796
   269, ``eq_i[239:232]``, M5, 29, 7, 321.036, 321.708, 322.188, 322.620, 323.100, 323.532, 324.012, 324.492
   277, ``eq_i[247:240]``, M5, 30, 7, 324.924, 325.356, 325.884, 326.316, 326.796, 327.276, 327.708, 328.188
   285, ``eq_i[255:248]``, M5, 31, 7, 328.668, 329.100, 329.580, 330.156, 330.492, 330.972, 331.404, 331.884
   293, ``eq_i[263:256]``, M5, 32, 8, 357.708, 358.188, 358.620, 359.100, 359.580, 359.916, 360.492, 360.972
   301, ``eq_i[271:264]``, M5, 33, 8, 361.404, 361.884, 362.364, 362.796, 363.276, 363.708, 364.188, 364.716
   309, ``eq_i[279:272]``, M5, 34, 8, 365.100, 365.580, 366.060, 366.492, 366.972, 367.452, 367.884, 368.364
   317, ``eq_i[287:280]``, M5, 35, 8, 369.036, 369.276, 369.756, 370.236, 370.668, 371.148, 371.580, 372.060
   325, ``eq_i[295:288]``, M5, 36, 9, 397.884, 398.364, 398.796, 399.276, 399.756, 400.188, 400.668, 401.148
   333, ``eq_i[303:296]``, M5, 37, 9, 401.580, 402.060, 402.540, 402.972, 403.596, 403.884, 404.364, 404.844
   341, ``eq_i[311:304]``, M5, 38, 9, 405.276, 405.756, 406.236, 406.668, 407.148, 407.436, 408.060, 408.540
   349, ``eq_i[319:312]``, M5, 39, 9, 409.020, 409.452, 409.932, 410.412, 410.844, 411.324, 411.756, 412.236
   357, ``eq_i[327:320]``, M5, 40, 10, 438.156, 438.540, 438.972, 439.452, 439.932, 440.364, 440.844, 441.324
   365, ``eq_i[335:328]``, M5, 41, 10, 441.756, 442.476, 442.716, 443.148, 443.628, 444.060, 444.540, 445.020
   373, ``eq_i[343:336]``, M5, 42, 10, 445.452, 445.932, 446.316, 446.844, 447.324, 447.804, 448.236, 448.716
   381, ``eq_i[351:344]``, M5, 43, 10, 449.196, 449.628, 450.108, 450.588, 451.116, 451.500, 451.932, 452.412
   389, ``eq_i[359:352]``, M5, 44, 11, 478.236, 478.716, 479.148, 479.628, 480.108, 480.540, 480.876, 481.500
   397, ``eq_i[367:360]``, M5, 45, 11, 481.932, 482.412, 482.892, 483.324, 483.804, 484.236, 484.716, 485.196
   405, ``eq_i[375:368]``, M5, 46, 11, 485.676, 486.108, 486.588, 487.020, 487.500, 487.980, 488.412, 488.892
   413, ``eq_i[383:376]``, M5, 47, 11, 489.372, 489.996, 490.284, 490.764, 491.196, 491.676, 492.108, 492.588

.. csv-table:: North edge, centres x (um)
   :header: Order, Pins, Layer, Symbols, Tile, +0, +1, +2, +3, +4, +5, +6, +7

   0, ``dec_o[7:0]``, M5, 0 to 3, 0, 12.492, 13.212, 13.980, 14.796, 15.516, 16.236, 17.004, 17.772
   8, ``err_o[3:0]``, M5, 0 to 3, 0, 18.540, 19.260, 20.028, 20.796, , , , 
   12, ``dec_o[15:8]``, M5, 4 to 7, 1, 52.668, 53.196, 54.156, 54.924, 55.692, 56.412, 57.180, 57.996
   20, ``err_o[7:4]``, M5, 4 to 7, 1, 58.716, 59.436, 60.204, 60.972, , , , 
   24, ``dec_o[23:16]``, M5, 8 to 11, 2, 92.844, 93.564, 94.332, 95.100, 95.868, 96.396, 97.356, 98.124
   32, ``err_o[11:8]``, M5, 8 to 11, 2, 98.892, 99.612, 100.380, 101.196, , , , 
   36, ``dec_o[31:24]``, M5, 12 to 15, 3, 133.020, 133.740, 134.508, 135.276, 136.044, 136.764, 137.532, 138.300
   44, ``err_o[15:12]``, M5, 12 to 15, 3, 139.068, 139.596, 140.556, 141.324, , , , 
   48, ``dec_o[39:32]``, M5, 16 to 19, 4, 173.196, 173.916, 174.684, 175.452, 176.220, 176.940, 177.708, 178.476
   56, ``err_o[19:16]``, M5, 16 to 19, 4, 179.244, 179.964, 180.732, 181.500, , , , 
   60, ``dec_o[47:40]``, M5, 20 to 23, 5, 213.516, 214.092, 214.860, 215.628, 216.396, 217.116, 217.884, 218.652
   68, ``err_o[23:20]``, M5, 20 to 23, 5, 219.420, 220.140, 220.908, 221.676, , , , 
   72, ``dec_o[55:48]``, M5, 24 to 27, 6, 276.012, 276.732, 277.500, 278.316, 279.036, 279.756, 280.524, 281.292
   80, ``err_o[27:24]``, M5, 24 to 27, 6, 282.060, 282.780, 283.548, 284.316, , , , 
   84, ``dec_o[63:56]``, M5, 28 to 31, 7, 316.188, 316.716, 317.676, 318.444, 319.212, 319.932, 320.700, 321.516
   92, ``err_o[31:28]``, M5, 28 to 31, 7, 322.236, 322.956, 323.724, 324.492, , , , 
   96, ``dec_o[71:64]``, M5, 32 to 35, 8, 356.364, 357.084, 357.852, 358.620, 359.388, 359.916, 360.876, 361.644
   104, ``err_o[35:32]``, M5, 32 to 35, 8, 362.412, 363.132, 363.900, 364.716, , , , 
   108, ``dec_o[79:72]``, M5, 36 to 39, 9, 396.540, 397.260, 398.028, 398.796, 399.564, 400.284, 401.052, 401.820
   116, ``err_o[39:36]``, M5, 36 to 39, 9, 402.588, 403.116, 404.076, 404.844, , , , 
   120, ``dec_o[87:80]``, M5, 40 to 43, 10, 436.716, 437.436, 438.204, 438.972, 439.740, 440.460, 441.228, 441.996
   128, ``err_o[43:40]``, M5, 40 to 43, 10, 442.764, 443.484, 444.252, 445.020, , , , 
   132, ``dec_o[95:88]``, M5, 44 to 47, 11, 477.036, 477.612, 478.380, 479.148, 479.916, 480.636, 481.404, 482.172
   140, ``err_o[47:44]``, M5, 44 to 47, 11, 482.940, 483.660, 484.428, 485.196, , , , 

Every output on the east edge lies at the height of its input on the west
edge, so one table gives both.

.. csv-table:: West and east edges, centres y (um)
   :header: Order, Pins, Layer, +0, +1, +2, +3, +4, +5, +6, +7

   0, "``raw_i[7:0]``, ``raw_o[7:0]``", M4, 6.636, 6.924, 7.212, 7.500, 7.788, 8.124, 8.412, 8.700
   8, "``raw_i[15:8]``, ``raw_o[15:8]``", M4, 8.988, 9.276, 9.564, 9.852, 10.140, 10.476, 10.764, 11.052
   16, "``raw_i[23:16]``, ``raw_o[23:16]``", M4, 11.340, 11.628, 11.916, 12.204, 12.540, 12.828, 13.116, 13.404
   24, "``raw_i[31:24]``, ``raw_o[31:24]``", M4, 13.692, 13.980, 14.268, 14.604, 14.892, 15.180, 15.468, 15.756
   32, "``raw_i[39:32]``, ``raw_o[39:32]``", M4, 16.044, 16.332, 16.668, 16.956, 17.244, 17.532, 17.820, 18.108
   40, "``raw_i[47:40]``, ``raw_o[47:40]``", M4, 18.396, 18.684, 19.020, 19.308, 19.596, 19.884, 20.172, 20.460
   48, "``raw_i[55:48]``, ``raw_o[55:48]``", M4, 20.748, 21.084, 21.372, 21.660, 21.948, 22.236, 22.524, 22.812
   56, "``raw_i[63:56]``, ``raw_o[63:56]``", M4, 23.148, 23.436, 23.724, 24.012, 24.300, 24.588, 24.876, 25.164
   64, "``raw_i[71:64]``, ``raw_o[71:64]``", M4, 25.500, 25.788, 26.076, 26.364, 26.652, 26.940, 27.228, 27.564
   72, "``raw_i[79:72]``, ``raw_o[79:72]``", M4, 27.852, 28.140, 28.428, 28.716, 29.004, 29.292, 29.628, 29.916
   80, "``raw_i[87:80]``, ``raw_o[87:80]``", M4, 30.204, 30.492, 30.780, 31.068, 31.356, 31.692, 31.980, 32.268
   88, "``raw_i[95:88]``, ``raw_o[95:88]``", M4, 32.556, 32.844, 33.132, 33.420, 33.708, 34.044, 34.332, 34.620
   96, "``raw_i[103:96]``, ``raw_o[103:96]``", M4, 34.908, 35.196, 35.484, 35.772, 36.108, 36.396, 36.684, 36.972
   104, "``raw_i[111:104]``, ``raw_o[111:104]``", M4, 37.260, 37.548, 37.836, 38.172, 38.460, 38.748, 39.036, 39.324
   112, "``raw_i[119:112]``, ``raw_o[119:112]``", M4, 39.612, 39.900, 40.236, 40.524, 40.812, 41.100, 41.388, 41.676
   120, "``raw_i[127:120]``, ``raw_o[127:120]``", M4, 41.964, 42.252, 42.588, 42.876, 43.164, 43.452, 43.740, 44.028
   128, "``raw_i[135:128]``, ``raw_o[135:128]``", M4, 44.316, 44.652, 44.940, 45.228, 45.516, 45.804, 46.092, 46.380
   136, "``raw_i[143:136]``, ``raw_o[143:136]``", M4, 46.716, 47.004, 47.292, 47.580, 47.868, 48.156, 48.444, 48.780
   144, "``raw_i[151:144]``, ``raw_o[151:144]``", M4, 49.068, 49.356, 49.644, 49.932, 50.220, 50.508, 50.796, 51.132
   152, "``raw_i[159:152]``, ``raw_o[159:152]``", M4, 51.420, 51.708, 51.996, 52.284, 52.572, 52.860, 53.196, 53.484
   160, "``raw_i[167:160]``, ``raw_o[167:160]``", M4, 53.772, 54.060, 54.348, 54.636, 54.924, 55.260, 55.548, 55.836
   168, "``raw_i[175:168]``, ``raw_o[175:168]``", M4, 56.124, 56.412, 56.700, 56.988, 57.324, 57.612, 57.900, 58.188
   176, "``raw_i[183:176]``, ``raw_o[183:176]``", M4, 58.476, 58.764, 59.052, 59.340, 59.676, 59.964, 60.252, 60.540
   184, "``raw_i[191:184]``, ``raw_o[191:184]``", M4, 60.828, 61.116, 61.404, 61.740, 62.028, 62.316, 62.604, 62.892
   192, "``raw_i[199:192]``, ``raw_o[199:192]``", M4, 63.180, 63.468, 63.804, 64.092, 64.380, 64.668, 64.956, 65.244
   200, "``raw_i[207:200]``, ``raw_o[207:200]``", M4, 65.532, 65.820, 66.156, 66.444, 66.732, 67.020, 67.308, 67.596
   208, "``raw_i[215:208]``, ``raw_o[215:208]``", M4, 67.884, 68.220, 68.508, 68.796, 69.084, 69.372, 69.660, 69.948
   216, "``raw_i[223:216]``, ``raw_o[223:216]``", M4, 70.284, 70.572, 70.860, 71.148, 71.436, 71.724, 72.012, 72.348
   224, "``raw_i[231:224]``, ``raw_o[231:224]``", M4, 72.636, 72.924, 73.212, 73.500, 73.788, 74.076, 74.364, 74.700
   232, "``raw_i[239:232]``, ``raw_o[239:232]``", M4, 74.988, 75.276, 75.564, 75.852, 76.140, 76.428, 76.764, 77.052
   240, "``raw_i[247:240]``, ``raw_o[247:240]``", M4, 77.340, 77.628, 77.916, 78.204, 78.492, 78.828, 79.116, 79.404
   248, "``raw_i[255:248]``, ``raw_o[255:248]``", M4, 79.692, 79.980, 80.268, 80.556, 80.892, 81.180, 81.468, 81.756
   256, "``raw_i[263:256]``, ``raw_o[263:256]``", M4, 82.044, 82.332, 82.620, 82.908, 83.244, 83.532, 83.820, 84.108
   264, "``raw_i[271:264]``, ``raw_o[271:264]``", M4, 84.396, 84.684, 84.972, 85.308, 85.596, 85.884, 86.172, 86.460
   272, "``raw_i[279:272]``, ``raw_o[279:272]``", M4, 86.748, 87.036, 87.372, 87.660, 87.948, 88.236, 88.524, 88.812
   280, "``raw_i[287:280]``, ``raw_o[287:280]``", M4, 89.100, 89.436, 89.724, 90.012, 90.300, 90.588, 90.876, 91.164
   288, "``raw_i[295:288]``, ``raw_o[295:288]``", M4, 91.452, 91.788, 92.076, 92.364, 92.652, 92.940, 93.228, 93.516
   296, "``raw_i[303:296]``, ``raw_o[303:296]``", M4, 93.852, 94.140, 94.428, 94.716, 95.004, 95.292, 95.580, 95.916
   304, "``raw_i[311:304]``, ``raw_o[311:304]``", M4, 96.204, 96.492, 96.780, 97.068, 97.356, 97.644, 97.980, 98.268
   312, "``raw_i[319:312]``, ``raw_o[319:312]``", M4, 98.556, 98.844, 99.132, 99.420, 99.708, 99.996, 100.332, 100.620
   320, "``raw_i[327:320]``, ``raw_o[327:320]``", M4, 100.908, 101.196, 101.484, 101.772, 102.060, 102.396, 102.684, 102.972
   328, "``raw_i[335:328]``, ``raw_o[335:328]``", M4, 103.260, 103.548, 103.836, 104.124, 104.460, 104.748, 105.036, 105.324
   336, "``ring_i[7:0]``, ``ring_o[7:0]``", M4, 105.612, 105.900, 106.188, 106.476, 106.812, 107.100, 107.388, 107.676
   344, "``ring_i[15:8]``, ``ring_o[15:8]``", M4, 107.964, 108.252, 108.540, 108.876, 109.164, 109.452, 109.740, 110.028
   352, "``ring_i[23:16]``, ``ring_o[23:16]``", M4, 110.316, 110.604, 110.940, 111.228, 111.516, 111.804, 112.092, 112.380
   360, "``ring_i[31:24]``, ``ring_o[31:24]``", M4, 112.668, 113.004, 113.292, 113.580, 113.868, 114.156, 114.444, 114.732
   368, "``ring_i[39:32]``, ``ring_o[39:32]``", M4, 115.020, 115.356, 115.644, 115.932, 116.220, 116.508, 116.796, 117.084
   376, "``ring_i[47:40]``, ``ring_o[47:40]``", M4, 117.420, 117.708, 117.996, 118.284, 118.572, 118.860, 119.148, 119.484
