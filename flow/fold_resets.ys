# Fold every synchronous set/reset that a flip-flop does not drive into the
# data logic. A set/reset from logic makes a control set of its own, often
# of a few flip-flops, and a tile's eight flip-flops share one, so SKU B's
# small groups leave the placer's legaliser without room. Set/resets driven
# by a flip-flop (the reset copies) stay on the set/reset input.
select -set flop_outputs t:$_DFF_* t:$_DFFE_* %u t:TRELLIS_FF %u t:$_SDFF_* %u t:$_SDFFE_* %u t:$_SDFFCE_* %u %co:+[Q] w:* %i
select -set sync_reset t:$_SDFF_* t:$_SDFFE_* %u t:$_SDFFCE_* %u
select -set reset_by_flop @flop_outputs %co:+[R] @sync_reset %i
dffunmap -srst-only @sync_reset @reset_by_flop %d
