`verilator_config

// Trace the block only
// The bench's own variables would multiply the size of every SAIF trace and carry no power.
tracing_off -scope "power_top" -levels 1
tracing_off -scope "power_top.bench" -levels 1
