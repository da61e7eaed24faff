run,commit or note,stage reached,WNS,TNS,hold,overflow,DRC count,area
partial-slices,ingress and order stood in; chains in slices,place,-51.9,-388.5,3.3,0.099,not run,24668
partial-bands,ingress and order stood in; chains in bands,place,-39.5,-275.7,1.5,0.099,not run,24666
partial-derate,ingress and order stood in; synthesis derate 1.10,place,-66.5,-161.0,1.3,0.100,not run,24749
place-resize-free,working tree 8c98d3366c5b; placer free to resize,place,-36.1,-135.4,18.6,0.099,not run,25351
place-rvt-barred,working tree 8c98d3366c5b; RVT barred,place,0.8,0,11.5,0.099,not run,25334
place-no-resize,working tree 8c98d3366c5b; no resizing in placement,place,-55.1,-597.5,6.7,0.099,not run,25282
first-place,working tree 8c98d3366c5b; threshold voltage kept,place,61.5,0,7.8,0.099,not run,25321
first-place-ports,working tree 8c98d3366c5b; port buffers mended,place,59.9,0,7.9,0.099,not run,25320
twiddle-2,4774782; TWIDDLE_MULTIPLIERS=2; 57609 cells,synthesis,1.4,0,not run,not run,not run,23594
twiddle-3,4774782; TWIDDLE_MULTIPLIERS=3; 57852 cells,synthesis,2.0,0,not run,not run,not run,23600
twiddle-4,4774782; TWIDDLE_MULTIPLIERS=4; 59648 cells,synthesis,1.1,0,not run,not run,not run,23800
twiddle-5,4774782; TWIDDLE_MULTIPLIERS=5; 62019 cells,synthesis,0.6,0,not run,not run,not run,24127
place-two-multipliers,649b13f; TWIDDLE_MULTIPLIERS=2; 59627 cells synthesized; 62268 placed,place,45.0,0,7.9,0.099,not run,25459
equiv-place,649b13f placement against 29d6318 RTL; proved equal (exit 0) in 57 s; altered copy found unequal (exit 1),place,not run,not run,not run,not run,not run,not run
