.. written by make check-lanes (scripts/check_lanes.py)

Lane skew
=========

Each figure is the time at which a lane output changes at the top's pin, in
ps after (+) or before (-) the falling edge of its lane's ``fwd_clk`` at its
pin. The minimum comes from the early data path against the late clock and the
maximum from the late data path against the early clock, with the derates of the
constraints and the clock path that both share counted once. The window is
-70 to +70 ps at every corner, and the four ``fwd_clk`` edges must lie
within 150 ps of each other. Their spread is 146.3 ps at the slow corner, 82.1 ps at the fast corner.

Forwarded clocks
----------------

Latency of the falling edge at the pin, after the ``smp_clk`` edge at its pin.

========  ==========  =========  ==========  =========
clock     slow early  slow late  fast early  fast late
========  ==========  =========  ==========  =========
fwd_clk0  528.7       619.8      317.2       369.1
fwd_clk1  584.9       681.1      348.4       402.9
fwd_clk2  569.5       664.0      340.3       393.8
fwd_clk3  598.4       695.6      355.6       410.1
========  ==========  =========  ==========  =========

Outputs
-------

==============  ========  ========  ========  ========
output          slow min  slow max  fast min  fast max
==============  ========  ========  ========  ========
lane0_data[0]   11.8      92.7      21.4      81.1
lane0_data[1]   18.6      98.8      25.1      84.9
lane0_data[2]   6.0       86.2      17.9      76.7
lane0_data[3]   -4.9      73.2      7.3       63.4
lane0_data[4]   -0.2      78.9      11.4      68.9
lane0_data[5]   -16.4     59.1      -2.9      50.9
lane0_data[6]   -15.9     63.0      1.6       57.5
lane0_data[7]   -13.5     62.2      -0.8      53.0
lane0_data[8]   -10.8     67.2      4.0       59.9
lane0_data[9]   15.1      95.5      22.7      82.1
lane0_data[10]  -10.5     65.5      1.4       56.1
lane0_data[11]  -37.9     35.8      -18.9     31.8
lane0_data[12]  -38.9     34.9      -19.1     31.1
lane0_data[13]  15.5      95.2      22.0      81.3
lane0_data[14]  -34.1     38.8      -16.4     34.1
lane0_data[15]  -31.5     44.0      -12.6     39.8
lane0_data[16]  9.4       87.6      16.9      74.6
lane0_data[17]  13.9      92.3      19.6      77.8
lane0_data[18]  -19.4     56.6      -4.3      49.3
lane0_data[19]  2.7       80.6      11.8      68.8
lane0_data[20]  9.6       88.1      17.2      75.2
lane0_data[21]  -23.9     51.5      -8.1      44.8
lane0_data[22]  -19.6     55.4      -6.2      46.5
lane0_data[23]  -11.8     63.2      -0.8      53.0
lane0_data[24]  48.2      129.6     45.5      109.2
lane0_data[25]  -11.7     65.1      2.3       57.2
lane0_data[26]  -48.5     25.1      -24.1     25.3
lane0_data[27]  -32.5     43.6      -13.0     39.2
lane0_data[28]  -37.7     36.6      -16.7     34.1
lane0_data[29]  -8.3      69.0      3.9       59.3
lane0_data[30]  -30.0     45.5      -10.3     42.2
lane0_data[31]  -25.5     50.6      -7.8      45.3
lane0_frame     16.0      98.1      25.9      87.0
lane1_data[0]   -44.2     13.3      -20.6     7.4
lane1_data[1]   -45.8     11.0      -21.7     6.0
lane1_data[2]   -44.9     12.2      -21.0     6.8
lane1_data[3]   -49.2     6.3       -23.7     3.5
lane1_data[4]   -47.4     8.5       -22.1     5.1
lane1_data[5]   -45.8     11.3      -21.1     6.7
lane1_data[6]   -46.7     9.8       -21.6     6.1
lane1_data[7]   -49.1     6.0       -23.7     3.4
lane1_data[8]   -49.6     5.7       -24.1     2.8
lane1_data[9]   -47.2     8.4       -23.2     3.9
lane1_data[10]  -43.9     13.2      -20.2     7.3
lane1_data[11]  -44.7     12.3      -21.6     5.7
lane1_data[12]  -45.4     11.5      -21.6     5.8
lane1_data[13]  -44.3     12.8      -20.7     6.9
lane1_data[14]  -48.5     7.0       -23.6     3.3
lane1_data[15]  -49.8     5.0       -25.0     1.4
lane1_data[16]  -46.1     10.0      -23.0     3.8
lane1_data[17]  -45.0     11.5      -22.4     4.5
lane1_data[18]  -41.6     16.1      -20.4     7.0
lane1_data[19]  -45.9     9.9       -22.4     4.5
lane1_data[20]  -45.7     10.5      -22.6     4.2
lane1_data[21]  -44.3     12.5      -21.0     6.2
lane1_data[22]  -39.1     19.0      -18.1     9.9
lane1_data[23]  -41.9     16.0      -19.7     8.0
lane1_data[24]  -43.3     13.4      -19.6     7.7
lane1_data[25]  -41.3     16.6      -19.0     8.6
lane1_data[26]  -39.9     18.5      -18.1     9.9
lane1_data[27]  -38.9     19.3      -17.1     10.8
lane1_data[28]  -42.5     14.9      -19.4     8.2
lane1_data[29]  -38.2     20.7      -16.9     11.2
lane1_data[30]  -45.2     11.1      -20.8     6.5
lane1_data[31]  -39.9     17.3      -16.6     11.1
lane1_frame     -47.9     8.1       -22.4     5.1
lane2_data[0]   -6.0      72.8      2.4       61.2
lane2_data[1]   3.0       82.7      8.7       68.5
lane2_data[2]   -7.9      71.1      0.0       58.3
lane2_data[3]   26.0      108.5     26.0      89.2
lane2_data[4]   -29.6     46.7      -15.9     38.6
lane2_data[5]   -11.1     67.4      -2.3      55.4
lane2_data[6]   -14.8     63.3      -1.7      56.3
lane2_data[7]   -15.5     63.0      -2.8      55.0
lane2_data[8]   -12.0     65.2      -0.5      57.2
lane2_data[9]   11.3      92.0      16.2      77.8
lane2_data[10]  11.3      91.7      14.9      76.1
lane2_data[11]  -33.7     41.5      -18.4     35.7
lane2_data[12]  -11.2     66.7      -2.1      55.6
lane2_data[13]  14.7      98.8      22.6      86.7
lane2_data[14]  -14.5     65.3      -1.2      57.5
lane2_data[15]  -17.7     59.7      -6.1      50.9
lane2_data[16]  -34.9     40.7      -20.2     33.7
lane2_data[17]  1.4       79.9      6.1       65.5
lane2_data[18]  -12.2     66.5      -0.3      57.9
lane2_data[19]  -15.1     62.1      -5.7      51.2
lane2_data[20]  19.2      100.1     23.2      86.3
lane2_data[21]  -43.6     31.7      -24.6     28.6
lane2_data[22]  -45.0     30.9      -25.5     27.5
lane2_data[23]  -10.8     67.7      -0.2      58.0
lane2_data[24]  -14.3     63.9      -2.7      55.0
lane2_data[25]  -24.1     53.6      -9.4      47.3
lane2_data[26]  -13.0     65.5      -2.1      55.9
lane2_data[27]  -29.1     47.8      -13.8     41.6
lane2_data[28]  -15.7     62.5      -4.1      53.5
lane2_data[29]  -29.2     48.0      -14.0     41.7
lane2_data[30]  6.9       87.6      13.2      74.3
lane2_data[31]  -28.7     48.5      -13.8     41.8
lane2_frame     -13.6     64.2      -3.8      53.5
lane3_data[0]   -41.7     5.6       -18.6     7.7
lane3_data[1]   -39.9     7.7       -17.3     9.1
lane3_data[2]   -41.4     5.9       -18.5     7.8
lane3_data[3]   -42.1     4.9       -19.1     7.0
lane3_data[4]   -44.1     2.6       -20.5     5.5
lane3_data[5]   -42.8     4.3       -19.5     6.7
lane3_data[6]   -43.1     4.0       -19.6     6.6
lane3_data[7]   -41.7     5.3       -19.2     6.7
lane3_data[8]   -44.2     2.6       -21.2     4.5
lane3_data[9]   -40.9     6.2       -19.2     6.6
lane3_data[10]  -41.5     5.9       -19.1     6.9
lane3_data[11]  -46.0     0.1       -22.7     2.7
lane3_data[12]  -43.8     2.9       -20.4     5.5
lane3_data[13]  -44.6     1.6       -20.9     5.0
lane3_data[14]  -44.6     1.9       -21.8     3.7
lane3_data[15]  -43.7     2.7       -21.5     3.7
lane3_data[16]  -44.0     2.5       -22.3     3.0
lane3_data[17]  -45.1     0.7       -22.5     2.8
lane3_data[18]  -43.1     3.5       -21.3     4.0
lane3_data[19]  -41.9     5.2       -20.5     5.0
lane3_data[20]  -42.7     4.1       -21.0     4.3
lane3_data[21]  -40.9     6.6       -19.1     6.7
lane3_data[22]  -38.8     8.9       -17.5     8.4
lane3_data[23]  -42.7     4.5       -20.3     5.5
lane3_data[24]  -40.4     7.5       -18.9     7.1
lane3_data[25]  -41.2     6.3       -19.1     6.8
lane3_data[26]  -41.4     6.2       -19.4     6.5
lane3_data[27]  -42.3     5.1       -20.2     5.8
lane3_data[28]  -39.4     8.5       -17.4     8.7
lane3_data[29]  -40.5     7.6       -18.6     7.6
lane3_data[30]  -43.5     3.8       -20.8     5.2
lane3_data[31]  -41.6     6.0       -19.6     6.4
lane3_frame     -42.1     5.1       -19.0     7.2
==============  ========  ========  ========  ========
