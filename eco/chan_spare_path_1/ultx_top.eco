# no edit at the top: the routed top is written again with this channel's
# layout and timed with its views
level ultx_top
