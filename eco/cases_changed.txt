changed config/cfg.txt
new squelch
new squelch_resets
