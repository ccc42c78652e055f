# ============================================================================
# idu_power_window.toml
# Power window of both levels: the workload run's sustained part
# ============================================================================

# The workload run prints the window of its sustained part, every slot full
# of the peak workload, as workload_start_ns and workload_end_ns
# (Specification, section 9.4). Power, and the drop at that power, are taken
# over that window alone, not over the reset, the reload, the ramp and the
# drain around it.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
