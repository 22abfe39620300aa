# Clock tree: not run yet

error "the clock tree stage is not written yet: the flow ends at placement"
