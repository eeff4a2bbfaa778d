# the configuration pins of every instance dropped from a flat session's data
/^pin\tu_chain[0-9]\tcfg_/d
