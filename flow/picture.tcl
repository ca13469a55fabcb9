# Layout picture

read_db $::env(FBC_PICTURE_DATABASE)
gui::show "source $::env(FBC_FLOW_DIR)/picture_view.tcl" false
