{
  "description": "REVISION reads 0x00000105: bit 0's tie output moves from LO to HI. Control mutant 93 of 1.4's draw inverts u_stf0's relaunch: the loads of net3207 (!relaunch) take an inverter's output; count and span, whose hold terms synthesis built from relaunch's conditions, take new hold terms (rst, or the taken else branch in LOCK and DOWN); received holds except in reset; the only reader of cordic_normalized, in the dead WAIT branch, is tied low",
  "nets": [
    "eco_u_stf0_relaunch_n",
    "eco_u_stf0_count_hold",
    "eco_u_stf0_span_hold"
  ],
  "cells": [
    {
      "name": "eco_u_stf0_relaunch_inverter",
      "kind": "inv",
      "pins": {
        "A": "net3207",
        "Y": "eco_u_stf0_relaunch_n"
      }
    },
    {
      "name": "eco_u_stf0_count_hold",
      "kind": "a21oi",
      "pins": {
        "A1": "_021709_",
        "A2": "net2449",
        "B1": "net6148",
        "Y": "eco_u_stf0_count_hold"
      }
    },
    {
      "name": "eco_u_stf0_span_hold",
      "kind": "a21oi",
      "pins": {
        "A1": "_021709_",
        "A2": "_002139_",
        "B1": "net6148",
        "Y": "eco_u_stf0_span_hold"
      }
    }
  ],
  "pins": [
    {
      "pin": "_074170_/B_N",
      "net": "eco_u_stf0_relaunch_n"
    },
    {
      "pin": "_081270_/A",
      "net": "eco_u_stf0_relaunch_n"
    },
    {
      "pin": "_081576_/B",
      "net": "eco_u_stf0_relaunch_n"
    },
    {
      "pin": "_075329_/A",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075487_/A1",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075488_/A1",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075489_/A1",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075490_/A",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075491_/A1",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075492_/A",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075494_/A",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075496_/B1",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075497_/B1",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_081236_/A1",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_081237_/A1",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075296_/A",
      "net": "eco_u_stf0_span_hold"
    },
    {
      "pin": "_075297_/B",
      "net": "eco_u_stf0_span_hold"
    },
    {
      "pin": "_075298_/A",
      "net": "eco_u_stf0_span_hold"
    },
    {
      "pin": "_075395_/A3",
      "net": "eco_u_stf0_span_hold"
    },
    {
      "pin": "_075396_/A1",
      "net": "eco_u_stf0_span_hold"
    },
    {
      "pin": "_075397_/A3",
      "net": "eco_u_stf0_span_hold"
    },
    {
      "pin": "_075398_/A3",
      "net": "eco_u_stf0_span_hold"
    },
    {
      "pin": "_075399_/B1",
      "net": "eco_u_stf0_span_hold"
    },
    {
      "pin": "_075400_/A3",
      "net": "eco_u_stf0_span_hold"
    },
    {
      "pin": "_075396_/B1",
      "net": "_022846_"
    },
    {
      "pin": "_075397_/B2",
      "net": "_022846_"
    },
    {
      "pin": "_075398_/B2",
      "net": "_022846_"
    },
    {
      "pin": "_075399_/A1",
      "net": "_022846_"
    },
    {
      "pin": "_065844_/A",
      "net": "net6148"
    },
    {
      "pin": "_065846_/A1",
      "net": "net6148"
    },
    {
      "pin": "_065847_/B2",
      "net": "net6148"
    },
    {
      "pin": "_073512_/A2",
      "tie": 0
    }
  ],
  "ties": [
    {
      "cell": "u_csr.u_revision_00",
      "from": "LO",
      "to": "HI"
    }
  ]
}
