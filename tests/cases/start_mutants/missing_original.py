MUTANTS = [
    dict(name="missing_original",
         file="rtl/mlsd_engine_control.sv",
         original="warmup_level_load <= start_window;",
         replacement="warmup_level_load <= target_load;",
         description="the original text is not in the RTL",
         runs=["+test=spread"]),
]
