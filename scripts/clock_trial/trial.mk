# the slices' clock trunk alone on the top's floorplan, routed and extracted with sign-off's rules
.PHONY: clock-trial
clock-trial:
	scripts/clock_trial/run.sh built 190 BUFx24_ASAP7_75t_SL "M6 *2 M7 *2" under
	scripts/clock_trial/run.sh lvt 190 BUFx24_ASAP7_75t_L "M6 *2 M7 *2" under
	scripts/clock_trial/run.sh no_rule 190 BUFx24_ASAP7_75t_SL none under
