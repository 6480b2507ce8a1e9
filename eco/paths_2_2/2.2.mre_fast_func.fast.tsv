release	sdc	corner	kind	object	value	source
2.2	mre_fast_func.sdc	fast	period_ps	clk	800.0	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	net	_08882_	1	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	gate	spare_c35_nor0	1	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	gate	spare_c38_nor1	1	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	path_slack_ps	spare_c35_nor0/B>u_editor.cap_ttl_edit	226.9	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	path_slack_ps	spare_c35_nor0/B>u_editor.cap_ttl_place[0]	239.0	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	path_slack_ps	spare_c35_nor0/B>u_editor.cap_ttl_place[1]	250.5	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	path_slack_ps	spare_c38_nor1/B>u_editor.cap_ttl_place[2]	212.2	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	worst_slack_ps	u_editor.cap_ttl_edit	98.8	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	worst_slack_ps	u_editor.cap_ttl_place[0]	111.0	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	worst_slack_ps	u_editor.cap_ttl_place[1]	122.4	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	worst_slack_ps	u_editor.cap_ttl_place[2]	105.2	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	worst_slack_ps	u_editor.cap_profile[53]	183.6	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	slew_ps	u_editor.u_prof.u_macro/rd_out[53]	21.2	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	slew_ps	spare_c35_nor0/B	28.3	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	slew_ps	spare_c38_nor1/B	28.3	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	slew_ps	u_editor.cap_profile[53]/D	28.3	build/signoff/fast_eco2
