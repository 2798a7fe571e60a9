run,stage,partition_view,die_um,placed_cells,mode,setup_wns_ps,setup_tns_ps,hold_wns_fast_ps,note
p1,place,provisional 135.000 x 112.050,601.344 x 302.670,27030,func,-85.6,-86.1,-9.3,flow SDC from synthesis without the scan-enable bound; repair stalled on u_part3/scan_en
p1,place,provisional 135.000 x 112.050,601.344 x 302.670,27030,capture,-85.6,-86.1,-9.3,
p1,place,provisional 135.000 x 112.050,601.344 x 302.670,27030,mbist,-85.6,-86.1,-9.3,
p1,place,provisional 135.000 x 112.050,601.344 x 302.670,27030,shift,768.0,0.0,-9.3,after the reset bound under the shift clocks
p2,place,provisional 135.000 x 112.050,601.344 x 302.670,27153,func,-10.3,-33.8,-9.7,committed SDC read at every stage
p2,place,provisional 135.000 x 112.050,601.344 x 302.670,27153,capture,-10.3,-33.8,-9.7,
p2,place,provisional 135.000 x 112.050,601.344 x 302.670,27153,mbist,-10.3,-33.8,-9.7,
p2,place,provisional 135.000 x 112.050,601.344 x 302.670,27153,shift,771.0,0.0,-9.7,worst is a bounded crossing
p3,place,placed abstract 219.024 x 183.600,935.280 x 467.640,,func,,,,timing-driven global placement aborted in OpenSTA RequiredCmp::requiredsSave
p4,place,placed abstract 219.024 x 183.600,935.280 x 467.640,,func,-401.1,-128852.4,,clock pin corrected only; arcs misread by the insertion
p5,place,placed abstract 219.024 x 183.600,935.280 x 467.640,30906,func,-401.0,-30516.5,-9.2,arcs and clock pin corrected; one corner a session
p5,place,placed abstract 219.024 x 183.600,935.280 x 467.640,30906,capture,-401.0,-30516.5,-9.2,
p5,place,placed abstract 219.024 x 183.600,935.280 x 467.640,30906,mbist,-401.0,-30516.5,-9.2,
p5,place,placed abstract 219.024 x 183.600,935.280 x 467.640,30906,shift,633.5,0.0,-9.2,
c6,cts,placed abstract 219.024 x 183.600,935.280 x 467.640,37829,func,-416.5,-49293.4,-50.7,after tree and repair with 5858 hold buffers; one corner a session; clock wires as M5
