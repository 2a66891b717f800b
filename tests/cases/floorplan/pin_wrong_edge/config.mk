# Settings of the self-test layout: its core holds the macros and few cells.
export CORE_UTILIZATION_TARGET = 0.42
export MAX_ROUTING_LAYER       = M7
