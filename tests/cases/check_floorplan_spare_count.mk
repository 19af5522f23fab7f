# Spare settings that expect one group more than the flow places

SPARE_GROUPS := 43
