# Setup repair before legalization. Buffer moves are left out: on this kit they
# string long chains of rebuffer cells onto side paths.
repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split
