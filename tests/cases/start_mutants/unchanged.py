MUTANTS = [
    dict(name="unchanged",
         file="rtl/mlsd_engine_control.sv",
         original="warmup_level_load <= target_load;",
         replacement="warmup_level_load <= target_load;",
         description="the replacement is the original text",
         runs=["+test=spread"]),
]
