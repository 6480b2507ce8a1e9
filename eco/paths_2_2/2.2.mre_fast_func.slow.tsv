release	sdc	corner	kind	object	value	source
2.2	mre_fast_func.sdc	slow	period_ps	clk	800.0	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	net	_08882_	1	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	gate	spare_c35_nor0	1	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	gate	spare_c38_nor1	1	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	path_slack_ps	spare_c35_nor0/B>u_editor.cap_ttl_edit	401.2	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	path_slack_ps	spare_c35_nor0/B>u_editor.cap_ttl_place[0]	376.7	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	path_slack_ps	spare_c35_nor0/B>u_editor.cap_ttl_place[1]	363.6	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	path_slack_ps	spare_c38_nor1/B>u_editor.cap_ttl_place[2]	416.6	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	worst_slack_ps	u_editor.cap_ttl_edit	161.1	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	worst_slack_ps	u_editor.cap_ttl_place[0]	136.5	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	worst_slack_ps	u_editor.cap_ttl_place[1]	130.6	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	worst_slack_ps	u_editor.cap_ttl_place[2]	138.0	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	worst_slack_ps	u_editor.cap_profile[53]	484.7	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	slew_ps	u_editor.u_prof.u_macro/rd_out[53]	21.5	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	slew_ps	spare_c35_nor0/B	28.7	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	slew_ps	spare_c38_nor1/B	28.7	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	slew_ps	u_editor.cap_profile[53]/D	28.7	build/signoff/fast_eco2
