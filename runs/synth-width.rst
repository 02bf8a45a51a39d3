First synthesis and the choice of DATA_WIDTH
============================================

We synthesized both levels at the slow corner (1.08 V, 125 C) with the flow's
synthesis script settings (registers kept, scan flops left to the scan swap,
clock gates kept), once for each width the specification allows. The top was
synthesized with the lanes as black boxes, so its count is its own. Counts
include buffers and ties but no scan swap, tree or repair.

=====================  ==========  ==========  ==========  =========
unit                   W = 14      W = 15      W = 16      estimate
=====================  ==========  ==========  ==========  =========
``fft_inverse``        17,832      20,430      21,918
``filter_multiply``    3,121       3,385       3,570
``magnitude``          2,679       2,819       3,003
``chain_stage``        485         466         472
``filter_store``       257         266         266
``lane_input``, glue   109         118         126
lane total             24,483      27,484      29,355      17,500
``fft_forward``        17,905      20,342      22,100
other top units        1,855       1,879       1,798
top total              19,760      22,221      23,898      15,000
all levels             117,692     132,157     141,318     85,000
lane area (um^2)       660,344     697,672     725,216
top area (um^2)        805,936     837,305     860,749
=====================  ==========  ==========  ==========  =========

Areas include the RAMs (263,383 um^2 in a lane, 481,333 um^2 at the top).

No width brings the counts near the estimates. Each transform alone is about
the size planned for a whole lane, because its 1,000 or so delay-line bits in
scan flip-flops and its twelve W by W multipliers with no full-adder cell in
the library cost more than the estimate allowed for. We set ``DATA_WIDTH`` to
14, which comes nearest (lane 1.40 times, top 1.32 times the estimate), and
correct the planned sizes to the W = 14 counts. No function was cut.

The runs were made with the RTL of the first complete trial netlist; the W = 16
column is the flow's own first synthesis, the W = 14 and 15 columns a
parameter override of the same script. Synthesis reported a worst slack of
-1.03 ns (W = 14) and -0.95 ns (W = 15) before placement, which the placed
timing below supersedes.
