{
  "description": "REVISION reads 0x00000105: bit 0's tie output moves from LO to HI. Control mutant 93 of 1.4's draw inverts u_stf0's relaunch: the loads of net3207 (!relaunch) take an inverter's output. Synthesis built the hold terms of count and span from relaunch's conditions, so each term's own gate (_075328_, _075295_) takes a new term on all its inputs: hold unless in reset or in the taken branch in LOCK (count) or DOWN (span). received holds except in reset (_065843_ becomes an inverter of net4930, !rst). The only reader of cordic_normalized, in the WAIT branch that the mutant leaves dead, is tied low, as the resynthesis drops that register",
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
      "pin": "_075328_/A",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075328_/B",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075328_/C",
      "net": "eco_u_stf0_count_hold"
    },
    {
      "pin": "_075295_/A",
      "net": "eco_u_stf0_span_hold"
    },
    {
      "pin": "_075295_/B",
      "net": "eco_u_stf0_span_hold"
    },
    {
      "pin": "_075295_/C",
      "net": "eco_u_stf0_span_hold"
    },
    {
      "pin": "_065843_/A",
      "net": "net4930"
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
