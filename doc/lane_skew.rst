.. written by make check-lanes (scripts/check_lanes.py)

Lane skew
=========

Each figure is the time at which a lane output changes at the top's pin, in ps
after (+) or before (-) the falling edge of its lane's ``fwd_clk`` at its pin.
The minimum comes from the early data path against the late clock and the
maximum from the late data path against the early clock, with the derates of the
constraints and the clock path that both share counted once. Every bit must
change within -62 to +10 ps of its edge at every corner, which is the
specification's 70 ps either side less the 60 ps setup and 8 ps hold uncertainty
of ``smp_clk``, and the four ``fwd_clk`` edges must lie within 150 ps of each
other. Their spread is 29.8 ps at the slow corner, 14.4 ps at the fast corner.

The figures come from the 6_final layouts of build/flow, timed flat at commit
b5e06bc, and the check passes there.

Forwarded clocks
----------------

Latency of the falling edge at the pin, after the ``smp_clk`` edge at its pin.

========  ==========  =========  ==========  =========
clock     slow early  slow late  fast early  fast late
========  ==========  =========  ==========  =========
fwd_clk0  298.2       348.9      165.3       190.8
fwd_clk1  296.2       346.8      164.5       190.1
fwd_clk2  296.5       347.2      164.8       190.5
fwd_clk3  295.4       346.0      164.1       189.9
========  ==========  =========  ==========  =========

Outputs
-------

==============  ========  ========  ========  ========
output          slow min  slow max  fast min  fast max
==============  ========  ========  ========  ========
lane0_data[0]   -44.3     -7.2      -20.0     -2.0
lane0_data[1]   -45.0     -8.1      -20.1     -2.1
lane0_data[2]   -45.5     -8.7      -20.7     -2.8
lane0_data[3]   -46.0     -9.3      -20.7     -2.8
lane0_data[4]   -45.8     -9.1      -20.5     -2.6
lane0_data[5]   -45.4     -8.7      -20.3     -2.3
lane0_data[6]   -44.8     -7.9      -19.7     -1.6
lane0_data[7]   -46.6     -10.0     -21.4     -3.5
lane0_data[8]   -46.0     -9.3      -21.0     -3.0
lane0_data[9]   -45.0     -8.1      -20.3     -2.4
lane0_data[10]  -46.0     -9.3      -21.2     -3.4
lane0_data[11]  -46.2     -9.6      -21.0     -3.1
lane0_data[12]  -47.4     -11.0     -22.0     -4.3
lane0_data[13]  -46.2     -9.8      -21.7     -4.1
lane0_data[14]  -45.2     -8.6      -20.2     -2.3
lane0_data[15]  -48.0     -11.8     -22.6     -5.0
lane0_data[16]  -46.6     -10.3     -21.3     -3.5
lane0_data[17]  -48.2     -12.1     -22.9     -5.4
lane0_data[18]  -45.5     -9.0      -21.4     -3.9
lane0_data[19]  -46.4     -10.0     -21.1     -3.2
lane0_data[20]  -46.3     -9.6      -21.0     -3.1
lane0_data[21]  -46.8     -10.3     -21.3     -3.5
lane0_data[22]  -45.2     -8.2      -20.0     -2.0
lane0_data[23]  -42.9     -5.8      -19.2     -1.3
lane0_data[24]  -45.3     -8.3      -20.2     -2.2
lane0_data[25]  -44.5     -7.7      -19.6     -1.6
lane0_data[26]  -45.4     -8.5      -20.3     -2.3
lane0_data[27]  -44.8     -7.9      -19.8     -1.8
lane0_data[28]  -46.3     -9.5      -21.1     -3.2
lane0_data[29]  -45.9     -9.2      -20.4     -2.4
lane0_data[30]  -46.1     -9.3      -20.8     -2.9
lane0_data[31]  -46.2     -9.7      -21.3     -3.5
lane0_frame     -44.4     -7.3      -19.9     -1.9
lane1_data[0]   -46.1     -9.7      -21.2     -3.4
lane1_data[1]   -46.2     -9.8      -21.4     -3.6
lane1_data[2]   -46.0     -9.6      -21.3     -3.4
lane1_data[3]   -45.9     -9.5      -21.2     -3.4
lane1_data[4]   -46.0     -9.6      -21.3     -3.5
lane1_data[5]   -46.4     -10.0     -21.5     -3.7
lane1_data[6]   -46.3     -10.0     -21.6     -3.8
lane1_data[7]   -46.8     -10.6     -21.9     -4.2
lane1_data[8]   -46.1     -9.8      -21.6     -3.9
lane1_data[9]   -45.7     -9.4      -21.4     -3.7
lane1_data[10]  -46.6     -10.4     -21.8     -4.1
lane1_data[11]  -47.0     -10.9     -22.1     -4.4
lane1_data[12]  -45.6     -9.3      -21.5     -3.8
lane1_data[13]  -47.3     -11.3     -22.4     -4.8
lane1_data[14]  -47.3     -11.2     -22.4     -4.8
lane1_data[15]  -47.3     -11.3     -22.5     -4.9
lane1_data[16]  -47.3     -11.5     -22.9     -5.5
lane1_data[17]  -46.8     -10.7     -22.3     -4.8
lane1_data[18]  -46.9     -10.8     -22.3     -4.7
lane1_data[19]  -47.0     -10.9     -22.3     -4.7
lane1_data[20]  -46.5     -10.3     -22.0     -4.4
lane1_data[21]  -46.5     -10.3     -21.9     -4.3
lane1_data[22]  -46.4     -10.2     -21.9     -4.2
lane1_data[23]  -46.5     -10.2     -21.9     -4.2
lane1_data[24]  -46.5     -10.3     -21.8     -4.1
lane1_data[25]  -45.7     -9.3      -21.2     -3.4
lane1_data[26]  -45.8     -9.5      -21.3     -3.5
lane1_data[27]  -46.2     -9.9      -21.7     -4.0
lane1_data[28]  -46.2     -9.8      -21.5     -3.8
lane1_data[29]  -45.5     -9.0      -21.3     -3.6
lane1_data[30]  -43.5     -6.7      -19.9     -2.1
lane1_data[31]  -46.4     -10.1     -21.7     -4.0
lane1_frame     -44.0     -7.1      -20.3     -2.5
lane2_data[0]   -46.6     -10.3     -21.7     -3.9
lane2_data[1]   -40.2     -3.0      -18.8     -1.1
lane2_data[2]   -46.5     -10.2     -21.6     -3.8
lane2_data[3]   -46.9     -10.7     -21.9     -4.1
lane2_data[4]   -47.2     -11.1     -22.1     -4.3
lane2_data[5]   -47.3     -11.2     -22.2     -4.4
lane2_data[6]   -47.2     -11.1     -22.2     -4.5
lane2_data[7]   -47.6     -11.6     -22.4     -4.7
lane2_data[8]   -47.5     -11.5     -22.4     -4.7
lane2_data[9]   -45.6     -9.3      -21.6     -3.9
lane2_data[10]  -47.6     -11.6     -22.5     -4.8
lane2_data[11]  -47.6     -11.7     -22.5     -4.9
lane2_data[12]  -46.6     -10.5     -22.0     -4.3
lane2_data[13]  -47.6     -11.7     -22.6     -5.0
lane2_data[14]  -47.5     -11.6     -22.6     -5.0
lane2_data[15]  -47.3     -11.4     -22.5     -4.9
lane2_data[16]  -48.4     -12.8     -23.5     -6.1
lane2_data[17]  -47.7     -11.9     -22.9     -5.3
lane2_data[18]  -46.5     -10.4     -22.2     -4.6
lane2_data[19]  -47.3     -11.3     -22.5     -4.9
lane2_data[20]  -47.4     -11.4     -22.4     -4.8
lane2_data[21]  -47.3     -11.3     -22.4     -4.8
lane2_data[22]  -47.1     -11.1     -22.5     -4.8
lane2_data[23]  -47.4     -11.4     -22.6     -4.9
lane2_data[24]  -46.2     -10.0     -21.8     -4.2
lane2_data[25]  -45.0     -8.6      -21.3     -3.6
lane2_data[26]  -46.8     -10.7     -22.1     -4.4
lane2_data[27]  -46.8     -10.7     -21.9     -4.2
lane2_data[28]  -46.8     -10.6     -21.8     -4.1
lane2_data[29]  -47.4     -11.3     -22.3     -4.6
lane2_data[30]  -45.2     -8.8      -21.1     -3.3
lane2_data[31]  -46.2     -10.0     -21.5     -3.7
lane2_frame     -46.8     -10.6     -21.8     -4.0
lane3_data[0]   -43.5     -7.1      -20.3     -2.5
lane3_data[1]   -46.7     -10.8     -21.9     -4.1
lane3_data[2]   -43.4     -7.0      -20.3     -2.5
lane3_data[3]   -46.6     -10.7     -21.9     -4.1
lane3_data[4]   -44.3     -8.0      -20.8     -3.0
lane3_data[5]   -46.8     -10.9     -22.0     -4.3
lane3_data[6]   -47.1     -11.3     -22.2     -4.5
lane3_data[7]   -47.2     -11.5     -22.3     -4.6
lane3_data[8]   -46.9     -11.1     -22.2     -4.5
lane3_data[9]   -45.2     -9.2      -21.4     -3.7
lane3_data[10]  -46.6     -10.8     -22.1     -4.5
lane3_data[11]  -46.1     -10.2     -21.9     -4.3
lane3_data[12]  -46.5     -10.7     -22.2     -4.6
lane3_data[13]  -47.1     -11.5     -22.6     -5.0
lane3_data[14]  -47.9     -12.4     -23.0     -5.5
lane3_data[15]  -46.2     -10.5     -22.2     -4.7
lane3_data[16]  -47.6     -12.2     -23.3     -6.0
lane3_data[17]  -47.6     -12.1     -23.0     -5.5
lane3_data[18]  -47.3     -11.7     -22.8     -5.2
lane3_data[19]  -47.5     -12.0     -22.9     -5.3
lane3_data[20]  -47.3     -11.7     -22.6     -5.1
lane3_data[21]  -47.4     -11.8     -22.7     -5.1
lane3_data[22]  -46.9     -11.2     -22.3     -4.7
lane3_data[23]  -45.9     -10.0     -21.8     -4.2
lane3_data[24]  -46.8     -11.0     -22.2     -4.6
lane3_data[25]  -46.8     -11.1     -22.2     -4.6
lane3_data[26]  -46.3     -10.4     -21.9     -4.3
lane3_data[27]  -46.5     -10.7     -22.0     -4.4
lane3_data[28]  -47.0     -11.3     -22.2     -4.5
lane3_data[29]  -47.1     -11.3     -22.2     -4.5
lane3_data[30]  -47.0     -11.2     -22.1     -4.5
lane3_data[31]  -44.7     -8.6      -21.0     -3.3
lane3_frame     -45.0     -8.9      -21.0     -3.2
==============  ========  ========  ========  ========
