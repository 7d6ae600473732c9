# fails with: was written from
s|^# source constraints/kmc_flow.sdc |# source constraints/kmc_flow_old.sdc |
