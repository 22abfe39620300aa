# ECO: not run yet

error "the ECO stage is not written yet: the flow ends at placement"
