# laypnr buffers reset nets and macro inputs against crosstalk by default, which no limit asks for:
# 12,000 buffers and 7% of the cell area at placement here. The setting is kept in the database.
set_signoff_parts -noise_cures 0
