# the scan outputs of the last instance dropped from the views' session
/^pin\tu_chain3\tscan_out\[/d
