# Targets tightened below the design

set slvt_limit_pct 1.0
set channel_limit_um 5.0
