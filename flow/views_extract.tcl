# Parasitics with the kit's extraction rules at nominal, as the flow's ECO stage uses them

source scripts/views.tcl
set_thread_count $::env(THREADS)

read_physical_views
read_db [need_file $::env(VIEWS_DB)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [need_file $::platform/IHP_rcx_patterns.rules]
write_spef $::env(VIEWS_SPEF)
