# buffers from repair need their supply pins on the grid's nets
global_connect
