# Crosstalk cures off at the top
# laypnr's repair buffers nets into and over hardened blocks against switching
# neighbours, which no limit of ours asks for. At the top's global route it
# put 13,940 buffers into 11,548 nets, and the routes overflowed. The setting
# is kept in the database, so the later stages follow it.
set_signoff_parts -noise_cures 0
