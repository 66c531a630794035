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
other. Their spread is 28.1 ps at the slow corner, 14.5 ps at the fast corner.

The figures come from the 6_final layouts of build/flow, timed flat at commit
release-1.0-25-gdca7e92-dirty, and the check passes there.

Forwarded clocks
----------------

Latency of the falling edge at the pin, after the ``smp_clk`` edge at its pin.

========  ==========  =========  ==========  =========
clock     slow early  slow late  fast early  fast late
========  ==========  =========  ==========  =========
fwd_clk0  293.3       343.8      163.1       188.5
fwd_clk1  294.0       344.3      163.3       188.7
fwd_clk2  294.3       344.9      163.8       189.4
fwd_clk3  293.8       344.6      163.8       189.8
========  ==========  =========  ==========  =========

Outputs
-------

==============  ========  ========  ========  ========
output          slow min  slow max  fast min  fast max
==============  ========  ========  ========  ========
lane0_data[0]   -45.4     -8.5      -20.4     -2.4
lane0_data[1]   -45.7     -8.9      -20.9     -3.0
lane0_data[2]   -45.3     -8.4      -20.3     -2.2
lane0_data[3]   -44.1     -7.0      -20.1     -2.1
lane0_data[4]   -42.8     -5.5      -19.2     -1.2
lane0_data[5]   -43.9     -6.9      -20.2     -2.3
lane0_data[6]   -45.1     -8.2      -20.5     -2.6
lane0_data[7]   -45.2     -8.5      -20.8     -2.9
lane0_data[8]   -45.0     -8.3      -20.8     -3.0
lane0_data[9]   -45.2     -8.4      -21.0     -3.2
lane0_data[10]  -45.0     -8.2      -20.4     -2.5
lane0_data[11]  -45.7     -9.1      -21.4     -3.8
lane0_data[12]  -45.9     -9.3      -21.6     -3.9
lane0_data[13]  -45.0     -8.2      -21.0     -3.2
lane0_data[14]  -45.9     -9.2      -21.1     -3.4
lane0_data[15]  -45.6     -9.1      -21.1     -3.4
lane0_data[16]  -46.4     -10.1     -22.1     -4.6
lane0_data[17]  -44.6     -7.8      -21.1     -3.5
lane0_data[18]  -46.4     -9.9      -21.9     -4.3
lane0_data[19]  -44.4     -7.6      -20.9     -3.3
lane0_data[20]  -45.0     -8.3      -21.2     -3.5
lane0_data[21]  -45.0     -8.3      -21.1     -3.5
lane0_data[22]  -44.8     -8.0      -20.9     -3.1
lane0_data[23]  -46.2     -9.7      -21.3     -3.5
lane0_data[24]  -44.5     -7.7      -20.5     -2.8
lane0_data[25]  -43.7     -6.7      -20.2     -2.4
lane0_data[26]  -44.1     -7.2      -20.2     -2.4
lane0_data[27]  -41.9     -4.6      -19.0     -1.1
lane0_data[28]  -45.6     -8.9      -20.7     -2.8
lane0_data[29]  -42.7     -5.5      -18.9     -1.0
lane0_data[30]  -45.2     -8.4      -20.6     -2.7
lane0_data[31]  -43.5     -6.5      -19.5     -1.6
lane0_frame     -43.3     -6.2      -19.0     -0.9
lane1_data[0]   -45.3     -8.4      -19.9     -2.0
lane1_data[1]   -45.7     -8.9      -20.3     -2.4
lane1_data[2]   -45.9     -9.2      -20.4     -2.5
lane1_data[3]   -45.4     -8.6      -20.0     -2.1
lane1_data[4]   -45.6     -8.8      -20.2     -2.3
lane1_data[5]   -46.1     -9.4      -20.5     -2.7
lane1_data[6]   -46.2     -9.5      -20.6     -2.7
lane1_data[7]   -45.6     -8.8      -20.3     -2.4
lane1_data[8]   -44.9     -8.0      -20.0     -2.2
lane1_data[9]   -46.1     -9.5      -20.7     -3.0
lane1_data[10]  -46.3     -9.7      -20.8     -3.0
lane1_data[11]  -42.5     -5.4      -19.1     -1.3
lane1_data[12]  -44.4     -7.5      -20.0     -2.2
lane1_data[13]  -43.5     -6.5      -19.7     -1.9
lane1_data[14]  -44.1     -7.3      -20.1     -2.4
lane1_data[15]  -44.7     -8.1      -20.4     -2.7
lane1_data[16]  -44.0     -7.4      -20.4     -3.0
lane1_data[17]  -45.2     -8.6      -20.7     -3.0
lane1_data[18]  -43.9     -7.1      -20.0     -2.3
lane1_data[19]  -45.3     -8.7      -20.6     -2.9
lane1_data[20]  -44.4     -7.6      -20.1     -2.4
lane1_data[21]  -43.6     -6.7      -19.7     -2.0
lane1_data[22]  -43.5     -6.6      -19.6     -1.9
lane1_data[23]  -44.6     -7.7      -20.0     -2.2
lane1_data[24]  -44.0     -7.0      -19.7     -1.9
lane1_data[25]  -46.0     -9.3      -20.7     -2.9
lane1_data[26]  -45.5     -8.7      -20.2     -2.3
lane1_data[27]  -42.4     -5.1      -18.5     -0.6
lane1_data[28]  -43.7     -6.7      -19.2     -1.3
lane1_data[29]  -43.8     -6.7      -19.3     -1.4
lane1_data[30]  -44.6     -7.6      -20.0     -2.2
lane1_data[31]  -43.9     -6.8      -19.6     -1.8
lane1_frame     -45.5     -8.6      -19.9     -2.0
lane2_data[0]   -41.6     -4.4      -18.6     -0.8
lane2_data[1]   -44.7     -8.0      -20.1     -2.2
lane2_data[2]   -43.2     -6.3      -19.4     -1.5
lane2_data[3]   -44.8     -8.2      -20.2     -2.3
lane2_data[4]   -46.4     -10.0     -21.0     -3.2
lane2_data[5]   -46.2     -9.8      -20.9     -3.0
lane2_data[6]   -46.6     -10.3     -21.2     -3.3
lane2_data[7]   -43.0     -6.2      -19.4     -1.6
lane2_data[8]   -43.2     -6.3      -19.5     -1.6
lane2_data[9]   -43.4     -6.6      -19.6     -1.8
lane2_data[10]  -43.5     -6.8      -19.8     -2.0
lane2_data[11]  -46.6     -10.3     -21.4     -3.6
lane2_data[12]  -45.9     -9.5      -21.1     -3.4
lane2_data[13]  -46.8     -10.6     -21.6     -3.8
lane2_data[14]  -46.8     -10.7     -21.6     -3.9
lane2_data[15]  -44.8     -8.4      -20.5     -2.8
lane2_data[16]  -46.8     -10.8     -21.9     -4.4
lane2_data[17]  -47.4     -11.4     -22.1     -4.5
lane2_data[18]  -46.8     -10.7     -21.8     -4.2
lane2_data[19]  -44.8     -8.3      -20.5     -2.8
lane2_data[20]  -46.8     -10.6     -21.5     -3.8
lane2_data[21]  -44.3     -7.7      -20.3     -2.5
lane2_data[22]  -46.6     -10.3     -21.4     -3.6
lane2_data[23]  -46.5     -10.3     -21.4     -3.6
lane2_data[24]  -46.8     -10.5     -21.4     -3.6
lane2_data[25]  -46.2     -9.8      -21.1     -3.2
lane2_data[26]  -46.3     -9.9      -21.0     -3.2
lane2_data[27]  -46.0     -9.6      -21.0     -3.2
lane2_data[28]  -45.4     -8.8      -20.4     -2.4
lane2_data[29]  -45.4     -8.8      -20.4     -2.5
lane2_data[30]  -43.9     -7.0      -19.7     -1.8
lane2_data[31]  -44.9     -8.2      -20.2     -2.3
lane2_frame     -44.7     -8.1      -20.1     -2.2
lane3_data[0]   -46.6     -10.4     -21.7     -3.9
lane3_data[1]   -46.1     -9.9      -21.5     -3.7
lane3_data[2]   -46.5     -10.4     -21.7     -3.9
lane3_data[3]   -46.4     -10.3     -21.7     -3.9
lane3_data[4]   -46.3     -10.1     -21.7     -3.9
lane3_data[5]   -46.4     -10.3     -21.8     -4.0
lane3_data[6]   -47.3     -11.4     -22.2     -4.5
lane3_data[7]   -46.7     -10.6     -22.0     -4.2
lane3_data[8]   -47.6     -11.7     -22.5     -4.7
lane3_data[9]   -47.6     -11.8     -22.5     -4.8
lane3_data[10]  -47.0     -11.0     -22.3     -4.5
lane3_data[11]  -47.2     -11.4     -22.4     -4.8
lane3_data[12]  -47.8     -12.1     -22.8     -5.1
lane3_data[13]  -46.5     -10.6     -22.2     -4.6
lane3_data[14]  -47.8     -12.0     -22.9     -5.3
lane3_data[15]  -44.2     -7.9      -21.2     -3.7
lane3_data[16]  -48.2     -12.6     -23.3     -5.7
lane3_data[17]  -46.6     -10.7     -22.4     -4.9
lane3_data[18]  -46.2     -10.2     -22.2     -4.6
lane3_data[19]  -46.5     -10.5     -22.2     -4.6
lane3_data[20]  -42.3     -5.8      -20.2     -2.6
lane3_data[21]  -43.4     -6.9      -20.7     -3.0
lane3_data[22]  -47.6     -11.7     -22.6     -4.9
lane3_data[23]  -42.9     -6.4      -20.3     -2.6
lane3_data[24]  -43.5     -7.0      -20.6     -2.9
lane3_data[25]  -43.1     -6.6      -20.4     -2.7
lane3_data[26]  -47.4     -11.5     -22.3     -4.6
lane3_data[27]  -47.4     -11.5     -22.3     -4.6
lane3_data[28]  -47.0     -11.0     -22.1     -4.4
lane3_data[29]  -44.2     -7.8      -20.8     -3.0
lane3_data[30]  -42.4     -5.7      -19.9     -2.1
lane3_data[31]  -47.3     -11.3     -22.2     -4.4
lane3_frame     -38.9     -1.9      -18.2     -0.5
==============  ========  ========  ========  ========
