# DEF and database of this stage, the database last since make waits for it
write_def $stage_dir/$::env(DESIGN).def
write_db $stage_dir/$::env(DESIGN).odb
