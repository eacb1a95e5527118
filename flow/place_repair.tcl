# Setup repair at both corners once the design rules are met, before
# legalization. Hold waits for the clock tree.
repair_timing_helper -setup -skip_last_gasp
