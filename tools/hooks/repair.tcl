# Repair options of laypnr at the top

# Buffer for the limits alone
# laypnr's repairs also buffer nets into and over hardened blocks against
# crosstalk, which no limit of the specification asks for. On the top's first
# global route (run r08) that added 14,656 buffers on 12,727 nets and
# overflowed the spine. laypnr keeps the setting in the database.
set_signoff_parts -noise_cures 0
