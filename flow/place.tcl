# Buffers that placement added get their supply pins connected here, since
# ORFS connects them only in its final report.
global_connect
