# ============================================================================
# timing_causes.txt : slack falls of the logic ECO and their causes
# ============================================================================
# An endpoint of '*' stands for the worst slack of the check
# level         mode   corner           check   endpoint   cause
