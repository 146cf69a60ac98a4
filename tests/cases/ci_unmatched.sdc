# ----------------------------------------------------------------------------
# ci_unmatched.sdc  Functional constraints with a dangling exception
# ----------------------------------------------------------------------------

source constraints/pbm_slice_func.sdc

# The slice has no such port, so the constraint check must refuse this file.
set_false_path -from [get_ports enq_missing]
