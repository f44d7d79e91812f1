# deliberate test bug: one scan flop takes a constant instead of its neighbour's output
/^ *SDFH[^ ]* \\writer\.s2_data\[300\]\$_DFF_P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
