run,level,stage reached,core_clk WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC,std cell area (um2),utilization (%),cells,record
chan_synth_1,ultx_chan,synthesis,,,,,,7613,,62429,chan_synth_1.rst
top_synth_1,ultx_top,synthesis,,,,,,9923,,79104,top_synth_1.rst
chan_place_1,ultx_chan,global placement,-0.181,-46.126,-0.017,0.10,,9150,53.2,77988,chan_place_1.rst
chan_place_2,ultx_chan,detailed placement,0.030,0.000,0.017,0.10,,7354,47.4,55961,chan_place_2.rst
top_floorplan_1,ultx_top,floorplan,,,,,,,,,top_floorplan_1.rst
