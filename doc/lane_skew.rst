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
other. Their spread is 27.8 ps at the slow corner, 14.4 ps at the fast corner.

The figures come from the 6_final layouts of build/flow, timed flat at commit
release-1.0-37-gb5188d7, and the check passes there.

Forwarded clocks
----------------

Latency of the falling edge at the pin, after the ``smp_clk`` edge at its pin.

========  ==========  =========  ==========  =========
clock     slow early  slow late  fast early  fast late
========  ==========  =========  ==========  =========
fwd_clk0  293.3       343.7      163.1       188.5
fwd_clk1  294.2       344.6      163.4       188.8
fwd_clk2  294.0       344.5      163.7       189.2
fwd_clk3  293.6       344.4      163.7       189.6
========  ==========  =========  ==========  =========

Outputs
-------

==============  ========  ========  ========  ========
output          slow min  slow max  fast min  fast max
==============  ========  ========  ========  ========
lane0_data[0]   -45.3     -8.4      -20.3     -2.3
lane0_data[1]   -45.6     -8.8      -20.8     -2.9
lane0_data[2]   -45.3     -8.4      -20.3     -2.2
lane0_data[3]   -44.0     -6.8      -19.9     -1.9
lane0_data[4]   -42.5     -5.1      -19.0     -1.0
lane0_data[5]   -44.5     -7.5      -20.4     -2.6
lane0_data[6]   -45.1     -8.3      -20.6     -2.6
lane0_data[7]   -45.5     -8.7      -20.9     -3.0
lane0_data[8]   -45.3     -8.6      -21.0     -3.2
lane0_data[9]   -45.2     -8.4      -21.0     -3.2
lane0_data[10]  -45.0     -8.2      -20.4     -2.5
lane0_data[11]  -45.1     -8.4      -21.2     -3.5
lane0_data[12]  -45.8     -9.2      -21.4     -3.8
lane0_data[13]  -44.9     -8.1      -20.9     -3.2
lane0_data[14]  -46.0     -9.4      -21.3     -3.5
lane0_data[15]  -45.6     -9.0      -21.1     -3.4
lane0_data[16]  -46.6     -10.3     -22.2     -4.7
lane0_data[17]  -44.5     -7.7      -21.0     -3.4
lane0_data[18]  -46.6     -10.2     -22.1     -4.5
lane0_data[19]  -43.8     -6.9      -20.7     -3.1
lane0_data[20]  -45.1     -8.4      -21.2     -3.6
lane0_data[21]  -44.3     -7.4      -20.6     -2.9
lane0_data[22]  -44.8     -8.0      -20.8     -3.1
lane0_data[23]  -46.2     -9.7      -21.3     -3.5
lane0_data[24]  -44.0     -7.1      -20.3     -2.5
lane0_data[25]  -43.9     -6.9      -20.2     -2.5
lane0_data[26]  -43.7     -6.7      -19.9     -2.0
lane0_data[27]  -42.0     -4.7      -18.9     -1.0
lane0_data[28]  -45.6     -8.8      -20.8     -2.9
lane0_data[29]  -42.5     -5.4      -18.9     -0.9
lane0_data[30]  -45.2     -8.4      -20.6     -2.7
lane0_data[31]  -43.5     -6.5      -19.5     -1.6
lane0_frame     -43.6     -6.4      -19.2     -1.1
lane1_data[0]   -45.6     -8.7      -20.1     -2.2
lane1_data[1]   -45.8     -8.9      -20.3     -2.4
lane1_data[2]   -45.9     -9.1      -20.3     -2.5
lane1_data[3]   -45.6     -8.7      -20.1     -2.3
lane1_data[4]   -45.9     -9.1      -20.4     -2.5
lane1_data[5]   -46.1     -9.4      -20.4     -2.6
lane1_data[6]   -46.0     -9.3      -20.4     -2.6
lane1_data[7]   -45.7     -8.9      -20.3     -2.5
lane1_data[8]   -44.7     -7.7      -19.8     -2.0
lane1_data[9]   -46.1     -9.4      -20.6     -2.8
lane1_data[10]  -46.3     -9.7      -20.8     -3.0
lane1_data[11]  -42.7     -5.5      -19.1     -1.4
lane1_data[12]  -44.5     -7.6      -20.1     -2.4
lane1_data[13]  -43.7     -6.8      -19.7     -2.0
lane1_data[14]  -44.2     -7.3      -20.0     -2.4
lane1_data[15]  -44.5     -7.7      -20.2     -2.6
lane1_data[16]  -44.1     -7.4      -20.4     -3.0
lane1_data[17]  -44.9     -8.2      -20.5     -2.9
lane1_data[18]  -43.9     -7.0      -19.9     -2.3
lane1_data[19]  -45.2     -8.5      -20.5     -2.8
lane1_data[20]  -44.9     -8.1      -20.3     -2.7
lane1_data[21]  -43.3     -6.3      -19.5     -1.8
lane1_data[22]  -43.6     -6.6      -19.5     -1.8
lane1_data[23]  -44.2     -7.2      -19.7     -1.9
lane1_data[24]  -44.2     -7.2      -19.8     -2.1
lane1_data[25]  -46.1     -9.3      -20.7     -3.0
lane1_data[26]  -45.6     -8.8      -20.2     -2.4
lane1_data[27]  -42.3     -5.0      -18.4     -0.5
lane1_data[28]  -43.5     -6.4      -19.0     -1.2
lane1_data[29]  -44.3     -7.3      -19.7     -1.9
lane1_data[30]  -44.6     -7.7      -20.0     -2.2
lane1_data[31]  -44.1     -7.0      -19.6     -1.9
lane1_frame     -45.7     -8.8      -20.0     -2.1
lane2_data[0]   -41.7     -4.7      -18.7     -0.9
lane2_data[1]   -44.4     -7.8      -20.0     -2.1
lane2_data[2]   -43.0     -6.1      -19.2     -1.4
lane2_data[3]   -44.5     -7.9      -20.1     -2.2
lane2_data[4]   -46.1     -9.8      -20.9     -3.1
lane2_data[5]   -45.9     -9.5      -20.8     -3.0
lane2_data[6]   -46.3     -10.1     -21.0     -3.2
lane2_data[7]   -42.5     -5.6      -19.2     -1.4
lane2_data[8]   -43.6     -6.9      -19.6     -1.9
lane2_data[9]   -43.0     -6.3      -19.4     -1.7
lane2_data[10]  -43.3     -6.6      -19.6     -1.9
lane2_data[11]  -46.4     -10.2     -21.3     -3.6
lane2_data[12]  -45.5     -9.2      -20.9     -3.2
lane2_data[13]  -46.4     -10.3     -21.3     -3.7
lane2_data[14]  -46.5     -10.5     -21.5     -3.8
lane2_data[15]  -44.8     -8.4      -20.6     -3.0
lane2_data[16]  -46.5     -10.6     -21.8     -4.3
lane2_data[17]  -47.1     -11.2     -22.0     -4.4
lane2_data[18]  -46.6     -10.5     -21.7     -4.1
lane2_data[19]  -44.6     -8.2      -20.4     -2.8
lane2_data[20]  -46.5     -10.3     -21.3     -3.7
lane2_data[21]  -44.0     -7.5      -20.1     -2.4
lane2_data[22]  -46.3     -10.1     -21.2     -3.5
lane2_data[23]  -46.2     -10.0     -21.2     -3.5
lane2_data[24]  -46.5     -10.3     -21.3     -3.6
lane2_data[25]  -45.8     -9.4      -20.9     -3.1
lane2_data[26]  -45.9     -9.6      -20.8     -3.1
lane2_data[27]  -45.6     -9.2      -20.7     -3.0
lane2_data[28]  -45.3     -8.8      -20.4     -2.5
lane2_data[29]  -45.4     -8.8      -20.4     -2.6
lane2_data[30]  -43.4     -6.6      -19.5     -1.7
lane2_data[31]  -44.7     -8.1      -20.1     -2.3
lane2_frame     -44.5     -7.8      -19.9     -2.1
lane3_data[0]   -46.4     -10.3     -21.6     -3.8
lane3_data[1]   -45.7     -9.6      -21.3     -3.5
lane3_data[2]   -46.3     -10.2     -21.6     -3.8
lane3_data[3]   -46.0     -9.9      -21.5     -3.8
lane3_data[4]   -46.1     -9.9      -21.6     -3.8
lane3_data[5]   -46.1     -9.9      -21.6     -3.8
lane3_data[6]   -47.1     -11.2     -22.1     -4.4
lane3_data[7]   -46.2     -10.2     -21.8     -4.0
lane3_data[8]   -47.4     -11.5     -22.4     -4.7
lane3_data[9]   -47.5     -11.6     -22.4     -4.8
lane3_data[10]  -46.9     -11.1     -22.2     -4.6
lane3_data[11]  -47.1     -11.2     -22.4     -4.7
lane3_data[12]  -47.7     -11.9     -22.7     -5.1
lane3_data[13]  -46.6     -10.8     -22.3     -4.7
lane3_data[14]  -47.5     -11.8     -22.8     -5.2
lane3_data[15]  -44.0     -7.8      -21.2     -3.7
lane3_data[16]  -47.9     -12.3     -23.1     -5.6
lane3_data[17]  -46.7     -10.9     -22.5     -5.0
lane3_data[18]  -46.0     -10.1     -22.1     -4.5
lane3_data[19]  -46.2     -10.3     -22.1     -4.6
lane3_data[20]  -42.5     -6.0      -20.3     -2.7
lane3_data[21]  -42.5     -6.0      -20.3     -2.7
lane3_data[22]  -47.4     -11.5     -22.5     -4.8
lane3_data[23]  -43.3     -6.9      -20.5     -2.9
lane3_data[24]  -43.8     -7.4      -20.7     -3.0
lane3_data[25]  -42.5     -5.9      -20.0     -2.4
lane3_data[26]  -47.2     -11.3     -22.2     -4.6
lane3_data[27]  -47.2     -11.3     -22.2     -4.5
lane3_data[28]  -46.7     -10.7     -21.9     -4.2
lane3_data[29]  -44.0     -7.6      -20.7     -3.0
lane3_data[30]  -42.2     -5.5      -19.8     -2.1
lane3_data[31]  -47.1     -11.1     -22.1     -4.4
lane3_frame     -38.7     -1.7      -18.1     -0.5
==============  ========  ========  ========  ========
