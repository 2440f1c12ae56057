# the session as OpenSTA starts it, without the preset and clear arcs
set sta_preset_clear_arcs_enabled 0
