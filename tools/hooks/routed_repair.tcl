# repair on extracted wires, with routing and extraction again after each round
repair_routed_timing -setup_margin $::env(STAGE_SETUP_MARGIN) -hold_margin $::env(STAGE_HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(STAGE_PLATFORM)/rcx_patterns.rules"
