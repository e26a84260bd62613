# Metal-only ECO settings
# Kept apart from the layout's settings, so that an ECO never edits what built the frozen base

# Patch of connection edits, its results, and the released base layouts' checksums
set eco_patch_file [flow_env ECO_PATCH ""]
set eco_results_dir [flow_env ECO_RESULTS ""]
set eco_base_checksums [flow_env ECO_BASE_CHECKSUMS eco/base_layouts.sha256]
set eco_base_name [flow_env ECO_BASE_NAME $design]

# Layers that the touched nets may take; a patch that needs more names them here
set eco_signal_layers [flow_env ECO_LAYERS M2-M4]

# Furthest that any register's clock arrival at the fast corner may move, in ps, since
# a metal-only change has no hold repair behind it
set eco_clock_tolerance 0.5
