level ultx_chan

# spare buffer after sample_coefficient[10]
use buffer BUF near u_rotator/sample_coefficient\[10\]$_DFFE_PP_
connect buffer/A pin u_rotator/sample_coefficient\[10\]$_DFFE_PP_/QN
connect buffer/Y new sample_coefficient_10_buffered
connect u_rotator/_218_/A pin buffer/Y

# A spare flop copies sample_fold[2] from the same gated leaf and drives its
# inverter in its place. The scan chain still reads the register itself.
use copy SDFH near u_rotator/sample_fold\[2\]$_DFFE_PP_
connect copy/CLK pin u_rotator/sample_fold\[2\]$_DFFE_PP_/CLK
connect copy/D pin u_rotator/sample_fold\[2\]$_DFFE_PP_/D
connect copy/QN new sample_fold_2_copy
connect u_rotator/_195_/A pin copy/QN
