# Generated
[frozen]
start = 'build/replay_compressor/6_final.def'
keep = ['ports', 'pins', 'pin_order', 'outline', 'placement', 'clock_tree']
reason = 'x'
except = [
    'rebuffer1',
    'u_scheduler.list_silent$_SDFFE_PP0P_',
]
