# ============================================================================
# elaborate.ys : one switch copy, flattened, without its assertions
# ============================================================================

# Run in the copy's folder after mutate.py, which writes read.ys
script read.ys
hierarchy -check -top a2a_switch
proc
flatten
memory -nomap
memory_map
chformal -remove
opt_clean
