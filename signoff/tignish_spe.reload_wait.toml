# releases 1.0 to 1.4 send the core's reload wait from its own register
[[crossing]]
scheme = "synchroniser"
from = ["u_control.reload_wait"]
reason = "the core's wait for a configuration reload after its reset, a level through the two-flop synchroniser u_cdc.u_reload_wait_sync"
